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
