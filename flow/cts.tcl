source flow/load_corners.tcl
read_sdc $::env(FLOW_SDC)
source flow/cell_count.tcl
source flow/stage_reports.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops around
# them, and hold repair would pay for it. Their clock pins are taken off now and hung on register leaves.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# SRAMS ON THE REGISTER TREE
# Every SRAM clock pin lies at the north end of its macro, 84 um from the nearest rows. Each SRAM gets a
# buffer of its own below the macro, fed from the ungated tree above its nearest leaf buffer. Of the nets
# on that branch below the port, the one that brings the SRAM clock nearest its aim is kept: a little ahead
# of the registers' mean, because every SRAM input needs 50 ps of hold.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc ungated {net} {
  for {set driver [driver_of $net]} {$driver ne ""} {set driver [driver_of $net]} {
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc slow_rise_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 1 [get_pins $pin_name]]
  regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late
  return $late
}

set dbu [$block getDbUnitsPerMicron]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] && [ungated $net]} {
    dict set leaf_buffers [$driver getName] $driver
  }
}

# A sample of the leaves stands for the registers, whose mean moves as SRAM buffers load the tree.
set leaf_sample {}
set count 0
foreach name [dict keys $leaf_buffers] {
  if {$count % 8 == 0} {
    lappend leaf_sample $name/Y
  }
  incr count
}
proc leaf_mean {} {
  set arrivals [lmap pin_name $::leaf_sample {slow_rise_arrival $pin_name}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set sram_clock_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_feeds {}
set index 0
foreach pin $sram_clock_pins {
  set sram [$pin getInst]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$sram getBBox] yMin] - round($sram_buffer_gap * $dbu)}]
  set best_distance -1
  dict for {name leaf} $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_leaf $leaf
    }
  }
  set feeds {}
  set driver $best_leaf
  while {$driver ne "" && [llength $feeds] < $sram_feed_levels} {
    set feed [[$driver findITerm A] getNet]
    set driver [driver_of $feed]
    if {$driver ne ""} {
      lappend feeds $feed
    }
  }
  set buffer [odb::dbInst_create $block $sram_clock_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $feeds 0]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_feeds [list $pin $buffer $feeds]
  incr index
}
global_connect
detailed_placement

foreach entry $sram_feeds {
  lassign $entry pin buffer feeds
  set pin_name [string map {\\ ""} [[$pin getInst] getName]]/clk
  set best_gap -1
  foreach feed $feeds {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set lead [expr {[leaf_mean] - [slow_rise_arrival $pin_name]}]
    set gap [expr {abs($lead - $sram_clock_lead)}]
    if {$best_gap < 0 || $gap < $best_gap} {
      set best_gap $gap
      set best_feed $feed
      set best_lead $lead
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best_feed
  puts [format "%s by %s from %s, %.1f ps ahead of the leaves at the slow corner" $pin_name \
    [$buffer getName] [$best_feed getName] $best_lead]
}
set_dont_touch [get_cells clkbuf_sram_*]

# CONSTRAINTS WITH THE TREE
# Port budgets are measured against the tree's mean arrival, so the SDC is read again once it stands.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_clock_report $out_dir/clock_tree.txt

# SETUP AND HOLD REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
write_clock_report $out_dir/clock.txt
write_stage_reports $out_dir
write_cell_count $out_dir/cells.txt
report_design_area

# SAVE
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
