source flow/load_corners.tcl
source flow/cell_count.tcl
source flow/stage_reports.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CONSTRAINTS WITH THE TREE
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# SRAM ACCESS CHANNELS
# The access channel of an SRAM is the strip in front of its pin edge (west for R0, east for MY), from its
# mouth below the row to its top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_width [expr {round($inner_channel * $dbu)}]
set mouth [expr {round($channel_mouth * $dbu)}]
set access_channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set x0 [expr {[$box xMin] - $channel_width}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $channel_width}]
    }
    set x0 [expr {max($x0, [[$block getDieArea] xMin])}]
    set x1 [expr {min($x1, [[$block getDieArea] xMax])}]
    lappend access_channels [list $x0 [expr {[$box yMin] - $mouth}] $x1 [$box yMax]]
  }
}

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt -congestion_iterations $congestion_iterations \
  -allow_congestion -verbose
estimate_parasitics -global_routing
write_stage_reports $out_dir
file rename -force $out_dir/timing.txt $out_dir/timing_routed.txt
file rename -force $out_dir/timing_paths.txt $out_dir/timing_paths_routed.txt

# SETUP AND HOLD REPAIR
# The hold buffers crowd the mouths of the SRAM channels, where an incremental update left overflow, so the
# design is routed again in full.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
# The router writes no report when nothing is over capacity.
if {[file exists $out_dir/congestion.rpt]} {
  file rename -force $out_dir/congestion.rpt $out_dir/congestion_first.rpt
}
global_route -congestion_report_file $out_dir/congestion.rpt -congestion_iterations $congestion_iterations \
  -allow_congestion -verbose

# OVERFLOW
# Each entry of the congestion report is a gcell box over capacity, counted in a channel if it overlaps it.
set overflow_boxes 0
set channel_boxes 0
if {[file exists $out_dir/congestion.rpt]} {
  set report [open $out_dir/congestion.rpt r]
  foreach line [split [read $report] \n] {
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    incr overflow_boxes
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] box_x0 box_y0 box_x1 box_y1
    foreach area $access_channels {
      lassign $area x0 y0 x1 y1
      if {$box_x1 > $x0 && $box_x0 < $x1 && $box_y1 > $y0 && $box_y0 < $y1} {
        incr channel_boxes
        break
      }
    }
  }
  close $report
}
set channel [open $out_dir/congestion.txt w]
puts $channel "overflow_boxes $overflow_boxes"
puts $channel "sram_channel_boxes $channel_boxes"
close $channel
puts "congestion: $overflow_boxes crowded boxes, $channel_boxes of them in SRAM access channels"

# REPORTS
estimate_parasitics -global_routing
write_clock_report $out_dir/clock.txt
write_stage_reports $out_dir
write_cell_count $out_dir/cells.txt
report_design_area

# SAVE
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
