# PARASITICS AS SIGN-OFF EXTRACTS THEM
# Writes the database as DEF, extracts it in OpenROAD (flow/rcx_extract.tcl) and reads the SPEF for every
# corner. Nets that change afterwards keep these figures until the next extraction.
proc read_rcx_parasitics {prefix} {
  write_def $prefix.def
  set ::env(FLOW_RCX_DEF) $prefix.def
  set ::env(FLOW_RCX_SPEF) $prefix.spef
  # Eight threads, as every place-and-route run.
  if {[catch {exec openroad -no_splash -exit -threads 8 flow/rcx_extract.tcl > $prefix.log 2>@1} message]} {
    error "extraction in OpenROAD failed (see $prefix.log): $message"
  }
  if {![file exists $prefix.spef] || [file size $prefix.spef] == 0} {
    error "extraction in OpenROAD wrote no SPEF (see $prefix.log)"
  }
  read_spef $prefix.spef
  file delete $prefix.def
}

# Pins over a slew aim on OpenROAD's timer (flow/rcx_slew.tcl), on the database as it stands and the SPEF
# last written under the prefix. Returns a dict of driver pin to the worst slew behind it, and writes
# prefix.slew.txt.
proc rcx_slew_pins {prefix aim} {
  write_def $prefix.slew.def
  set ::env(FLOW_SLEW_DEF) $prefix.slew.def
  set ::env(FLOW_SLEW_SPEF) $prefix.spef
  set ::env(FLOW_SLEW_AIM) $aim
  set ::env(FLOW_SLEW_OUT) $prefix.slew.txt
  if {[catch {exec openroad -no_splash -exit -threads 8 flow/rcx_slew.tcl > $prefix.slew.log 2>@1} message]} {
    error "slew check in OpenROAD failed (see $prefix.slew.log): $message"
  }
  file delete $prefix.slew.def
  set channel [open $prefix.slew.txt r]
  set drivers {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 0} {
      continue
    }
    if {[llength $line] != 3} {
      error "slew check: unread line '$line' in $prefix.slew.txt"
    }
    lassign $line pin slew driver
    if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $slew} {
      dict set drivers $driver $slew
    }
  }
  close $channel
  return $drivers
}
