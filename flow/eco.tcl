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

# SCAN ENABLE
# Both modes hold scan_en by case analysis, so no repair saw the slew on its nets, where sign-off found 410 scan
# enable pins over the limit. Its nets are buffered here, ahead of the timing repair that routes them.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing $extraction_rules
repair_case_nets
detailed_placement

# REPAIR
# Setup is aimed 25 ps over zero. On one layout the router's timer read the rpt_tready input paths 13.4 ps
# better than sign-off's timer: its clock arrivals run a few percent earlier, and its port reference, the
# register nearest the mean arrival, is another one. The rest is left for fill and the final extraction.
set eco_setup_margin 25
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
set opens [wiring_faults]
if {$opens > 0} {
  error "$opens wiring faults after the ECO's reroute"
}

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
