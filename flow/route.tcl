source flow/load_corners.tcl
source flow/cell_count.tcl
source flow/stage_reports.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ENTRY CHECK
# Detailed routing starts only from a global route without overflow and with setup near closure.
set figures {}
foreach name {timing.txt congestion.txt} {
  set report [open $::env(FLOW_IN)/$name r]
  foreach line [split [read $report] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $report
}
set overflow_limit [expr {[info exists route_overflow_limit] ? $route_overflow_limit : 0}]
if {[dict get $figures overflow_boxes] > $overflow_limit} {
  error "global route left [dict get $figures overflow_boxes] crowded boxes, more than $overflow_limit"
}
if {[dict get $figures wns_ps] < $route_wns_floor} {
  error "setup WNS [dict get $figures wns_ps] ps at global route is below $route_wns_floor ps"
}

# CONSTRAINTS WITH THE TREE
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# DETAILED ROUTE
route_detailed $out_dir/drc_route.rpt $route_time_limit

# REPAIR ON EXTRACTED WIRES
# The clock arrivals move once the tree is routed, and the port registers' hold with them.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# SCAN ENABLE
# Both modes hold scan_en by case analysis, so its nets carry no transition and no repair sees their slew. A
# level without an ECO stage lifts the case here, buffers what breaks the slew limit on extracted wires with a
# share of it in hand, and reads its constraints again ahead of the repair that routes the new cells.
if {[info exists route_case_net_margin]} {
  extract_for_timing $extraction_rules
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $route_case_net_margin
  detailed_placement
  read_sdc $::env(FLOW_SDC)
}
repair_on_extracted $route_setup_margin $hold_margin $extraction_rules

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

# REPORTS
extract_for_timing $extraction_rules
write_clock_report $out_dir/clock.txt
write_stage_reports $out_dir
write_cell_count $out_dir/cells.txt
report_design_area

# SAVE
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v
