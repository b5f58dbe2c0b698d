# EXTRACTION AS SIGN-OFF READS IT
# OpenROAD's extraction of a routed DEF with the platform's rules, written as SPEF. The router's own extraction
# read the top's fronthaul port registers up to 18 ps earlier at the slow corner than this one does, on the
# same layout, through the long trunk nets of the tree; the router's timer on this SPEF read them within 0.2 ps
# of sign-off. The ECO stage balances the port registers on it.
foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
  read_lef $::env(FLOW_BLOCK_LEF)
}
read_def $::env(FLOW_RCX_DEF)

# The technology LEF gives the cuts no resistance; they take the platform's figures, given there in kilohms.
set rc_script [open $::env(PLATFORM_DIR)/setRC.tcl r]
set cut_layers 0
foreach line [split [read $rc_script] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cut_layers
  }
}
close $rc_script
if {$cut_layers == 0} {
  error "no via resistance found in the platform's RC script"
}

# The rules hold one model.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_RCX_SPEF)
