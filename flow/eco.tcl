source flow/load_corners.tcl
source flow/cell_count.tcl
source flow/stage_reports.tcl
source $::env(FLOW_ECO_HOOKS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so extraction would count every via as a short and the
# routed stage reads setup a few picoseconds better than sign-off does. The cuts take the platform's figures,
# which its RC script gives in kilohms.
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

# REPAIR
# Setup is aimed 10 ps over zero: on the same parasitics, the router's timer read the worst input path about
# 6 ps better than sign-off's timer did, and fill still moves a little.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set eco_setup_margin 10
repair_eco $eco_setup_margin $hold_margin $extraction_rules

# ROUTER CHECK
check_routing $out_dir/drc.rpt
set violations 0
if {[file exists $out_dir/drc.rpt]} {
  set report [open $out_dir/drc.rpt r]
  foreach line [split [read $report] \n] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
set channel [open $out_dir/drc.txt w]
puts $channel "drc_violations $violations"
close $channel
puts "router DRC violations: $violations"

# SAVE
# The database is written ahead of the last extraction, which drops the router's patches.
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v

# REPORTS
extract_parasitics -ext_model_file $extraction_rules
write_clock_report $out_dir/clock.txt
write_stage_reports $out_dir
write_cell_count $out_dir/cells.txt
report_design_area
