# SLEW AS SIGN-OFF TIMES IT
# OpenROAD's timer on a routed DEF and OpenROAD's SPEF of it, at the slow corner, with the level's SDC. It writes
# each pin whose slew is over FLOW_SLEW_AIM (ps) with that slew and its net's driver, one a line. On the top of
# da0b67f the router's timer read 41 ps at a pin where OpenROAD's timer, as sign-off, read 331.5 ps (an INVx1
# driving 19 fF over 230 um), so the repair never saw it.
foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
  read_lef $::env(FLOW_BLOCK_LEF)
}
foreach lib $::env(FLOW_LIBERTY) {
  read_liberty $lib
}
read_def $::env(FLOW_SLEW_DEF)
read_spef $::env(FLOW_SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set aim $::env(FLOW_SLEW_AIM)
set out [open $::env(FLOW_SLEW_OUT) w]
set count 0
set checked 0
foreach pin [get_pins *] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  incr checked
  if {$slew > $aim} {
    set driver -
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set driver [get_full_name $other]
    }
    puts $out [format "%s %.1f %s" [get_full_name $pin] $slew $driver]
    incr count
  }
}
close $out
if {$checked == 0} {
  error "no pin slew was read"
}
puts "slew: $count of $checked pins over $aim ps"
