# NOTCH PINS
# Fronthaul data enters on the notch's south edge and its handshake on the notch's west edge, all within
# 60 um of the inner corner. Each pin lies just inside the die and on a track of its layer.
set block [ord::get_db_block]
set data_ports {}
set control_ports {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^fh_(tdata|tuser|tlast)} $name]} {
    lappend data_ports $name
  } elseif {[regexp {^fh_} $name]} {
    lappend control_ports $name
  }
}
set data_ports [lsort -dictionary $data_ports]
set control_ports [lsort -dictionary $control_ports]

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set pin_length 0.48
# The router keeps wires off the notch as off the die, and counts a pin that touches its edge as a short
# with it, so the notch pins end a little inside.
set notch_pin_inset 0.1
set step [expr {($fronthaul_span - 4.0) / [llength $data_ports]}]
set index 0
foreach name $data_ports {
  set x [on_track [expr {$notch_x + 2 + ($index + 0.5) * $step}] 0.012 0.048]
  place_pin -pin_name $name -layer [lindex $notch_pin_layers 0] -pin_size [list 0.024 $pin_length] \
    -location [list $x [expr {$notch_y - $notch_pin_inset - $pin_length / 2}]]
  incr index
}
set step [expr {($fronthaul_span - 4.0) / [llength $control_ports]}]
set index 0
foreach name $control_ports {
  set y [on_track [expr {$notch_y + 2 + ($index + 0.5) * $step}] 0.012 0.048]
  place_pin -pin_name $name -layer [lindex $notch_pin_layers 1] -pin_size [list $pin_length 0.024] \
    -location [list [expr {$notch_x - $notch_pin_inset - $pin_length / 2}] $y]
  incr index
}

# SOUTH PINS
# Report, register slave, clocks, resets and scan leave on the south edge of the SE block.
set other_ports {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match fh_* $name] && [$port getSigType] ni {POWER GROUND}} {
    lappend other_ports $name
  }
}
set_io_pin_constraint -pin_names $other_ports -region bottom:[expr {$notch_x + 2}]-[expr {$die_width - 2}]
place_pins -hor_layers M4 -ver_layers $south_pin_layer \
  -exclude top:* -exclude left:* -exclude right:* -exclude bottom:0-[expr {$notch_x + 2}] \
  -min_distance 4 -min_distance_in_tracks
