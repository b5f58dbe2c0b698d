source flow/load_corners.tcl
source flow/cell_count.tcl
source flow/stage_reports.tcl
source $::env(FLOW_ECO_HOOKS)
set_routing_layers -signal $signal_layers -clock $clock_layers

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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS WITH THE TREE
# The wires are extracted before the constraints are read, because the port delays count from the register
# nearest the mean clock arrival, and that register is chosen as the SDC is read. Read on a database without
# parasitics, the choice fell on a register clocked 63 ps later than the right one at the slow corner and 27 ps
# later at the fast one, so the shift pass mended scan input hold against too late a launch and the func pass
# chased rpt_tready paths that met. The extraction is sign-off's (flow/rcx_extract.tcl), so the reference
# falls on the register that sign-off picks.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source flow/rcx_spef.tcl
read_rcx_parasitics $out_dir/rcx
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# UNLOADED CELLS
# The scan stitch moves each top scan output from its tie to the chain, which leaves the buffer that synthesis
# put behind the tie driving a net of the port's name with no load. Written out, that net is the port, with a
# second driver. Buffers and ties that drive nothing are taken out, with their nets.
set block [ord::get_db_block]
set unloaded 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set loaded 0
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lappend nets $net
      if {[$term isOutputSignal] && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        set loaded 1
      }
    }
    if {$loaded || [llength $nets] == 0} {
      continue
    }
    foreach term [$inst getITerms] {
      $term disconnect
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr unloaded
    set found 1
  }
}
puts "unloaded cells removed: $unloaded"

# SCAN ENABLE
# Both modes hold scan_en by case analysis, so no repair saw the slew on its nets, where sign-off found 410 scan
# enable pins over the limit. Its nets are buffered here, ahead of the timing repair that routes them.
repair_case_nets
detailed_placement

# LONG CLOCK WIRES
# The tree stage can leave a clock buffer with a long wire to a far load: 313 um up to the leaves of u_part2 and
# u_part3 on one layout, where sign-off's extraction read 434 ps of slew at their inputs and the router's own
# 311 ps, against the cells' limit of 320 ps. The design repair leaves clock nets alone, so the loads that the
# router's timer reads over 225 ps (315 ps at that ratio) are fed here by a repeater of the driver's kind,
# halfway between the driver and them. At 160 ps the repeater took the clock of two SRAM clock buffers of another
# layout earlier, and the hold repair then strung delay cells into an SRAM address (-137.5 ps of setup),
# where sign-off had passed the slew of those loads at 192 ps by the router's timer.
set clock_slew_aim 225
set block [ord::get_db_block]
set repeaters 0
set repeater_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set far_loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max] > $clock_slew_aim} {
      lappend far_loads $term
    }
  }
  if {$driver eq "" || [llength $far_loads] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  # The shift pass runs first, so the functional pass numbers its repeaters on from the shift pass's.
  while {[$block findInst clkbuf_repeat_$repeater_index] ne "NULL"} {
    incr repeater_index
  }
  set repeater [odb::dbInst_create $block [$driver getMaster] clkbuf_repeat_$repeater_index]
  set repeater_net [odb::dbNet_create $block clknet_repeat_$repeater_index]
  $repeater_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $repeater_net setNonDefaultRule [$net getNonDefaultRule]
  }
  set xs {}
  set ys {}
  foreach term $far_loads {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    # The tree stage keeps the SRAM clock buffers and the port buffers from the repairs, which also keeps
    # their pins from being reconnected, so the hold is lifted for the move.
    set load [$term getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $term disconnect
    $term connect $repeater_net
    $load setDoNotTouch $held
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeater_net
  lassign [$driver getLocation] driver_x driver_y
  set x [expr {round(($driver_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2)}]
  set y [expr {round(($driver_y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2)}]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  $repeater setDoNotTouch 1
  puts "clock repeater clkbuf_repeat_$repeater_index on [$net getName]: [llength $far_loads] loads over $clock_slew_aim ps"
  incr repeaters
}
if {$repeaters > 0} {
  global_connect
  detailed_placement
}

# PORT REGISTER BALANCE
# Routing spreads the port register groups that the tree stage hung at the mean of all registers (by up to
# 50 ps at the slow corner on one layout, where the limit is 35.45 ps at every corner). The groups are judged
# on the extraction read above, as sign-off extracts: on the router's own extraction the fronthaul groups of
# one layout sat 14 to 28 ps after the mean, and sign-off read them 28 to 41 ps after it. As at the tree stage,
# a register counts by the midpoint of its offsets at the two corners: a group buffered through delay cells
# sits later at the slow corner than at the fast one (+30 and -15 ps on one layout), and judged by either
# corner alone it would lose the buffer that holds the other. A group whose registers reach past the window
# on one side only moves: a late one loses the delay buffer ahead of its buffer, or, with none, takes its
# clock from the net one tree level up, with as many delay buffers as bring its centre nearest the mean by
# the stage delays read here; an early one gains a delay buffer. The ready group's leaves hang on one root
# and move with it. The balance is made in the functional pass alone, which comes second, so the shift pass
# leaves the groups as the tree stage hung them.
proc port_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
  if {![regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# The delay from a cell's input to its output, at the corners' midpoint.
proc stage_delay {inst} {
  set delays {}
  foreach scene {slow fast} {
    lappend delays [expr {[port_arrival [get_pins [$inst getName]/Y] $scene] \
      - [port_arrival [get_pins [$inst getName]/A] $scene]}]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc group_registers {buffer} {
  set registers {}
  set pending [list [[$buffer findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[string match clkbuf_port_* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc add_port_pad {buffer} {
  global pads_added
  set block [ord::get_db_block]
  set feed [[$buffer findITerm A] getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::port_pad_buffer] clkpad_port_eco_$pads_added]
  set pad_net [odb::dbNet_create $block clknet_pad_eco_$pads_added]
  $pad_net setSigType CLOCK
  [$buffer findITerm A] disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $pad_net
  [$buffer findITerm A] connect $pad_net
  lassign [$buffer getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  if {[$buffer getGroup] ne "NULL"} {
    [$buffer getGroup] addInst $pad
  }
  $pad setDoNotTouch 1
  incr pads_added
}

# Returns the number of changes.
proc balance_port_groups {port_window} {
  global pads_added port_pad_limit
  set block [ord::get_db_block]
  set pads_removed 0
  set pads_before $pads_added
  set groups_raised 0
  foreach scene {slow fast} {
    dict set port_aim $scene [mean_clock_arrival clk_core $scene]
  }
  # The group buffers are listed first, since a delay buffer taken out below may stand later in the block's list.
  set port_buffers {}
  set pad_delays {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_port_* [$inst getName]]} {
      lappend port_buffers $inst
    }
    if {[string match clkpad_port_* [$inst getName]]} {
      lappend pad_delays [stage_delay $inst]
    }
  }
  if {[llength $pad_delays] > 0} {
    set pad_delay [expr {[tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays]}]
    puts [format "port delay buffers: %d in place, %.1f ps each at the corners' midpoint" [llength $pad_delays] $pad_delay]
  }
  foreach buffer $port_buffers {
    set feed [[$buffer findITerm A] getNet]
    set driver [driver_of $feed]
    if {$driver ne "" && [string match clkbuf_port_* [$driver getName]]} {
      continue
    }
    set midpoints {}
    foreach register [group_registers $buffer] {
      set pin [get_pins [$register getName]/CLK]
      set offsets [lmap scene {slow fast} {expr {[port_arrival $pin $scene] - [dict get $port_aim $scene]}}]
      lappend midpoints [expr {([lindex $offsets 0] + [lindex $offsets 1]) / 2.0}]
    }
    set latest [tcl::mathfunc::max {*}$midpoints]
    set earliest [tcl::mathfunc::min {*}$midpoints]
    set late [expr {$latest > $port_window}]
    set early [expr {$earliest < -$port_window}]
    # The tree stage kept these cells from the repairs, which also keeps them from being reconnected here.
    $buffer setDoNotTouch 0
    if {$late && !$early && $driver ne "" && [string match clkpad_port_* [$driver getName]]} {
      $driver setDoNotTouch 0
      set pad_net [[$driver findITerm Y] getNet]
      set upstream [[$driver findITerm A] getNet]
      foreach term [$driver getITerms] {
        $term disconnect
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $pad_net
      [$buffer findITerm A] connect $upstream
      incr pads_removed
      puts [format "%s: %+.1f to %+.1f ps, one delay buffer taken out" [$buffer getName] $earliest $latest]
    } elseif {$late && !$early && $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]
              && [driver_of [[$driver findITerm A] getNet]] ne ""} {
      set gain [expr {[port_arrival [get_pins [$buffer getName]/A] slow] - [port_arrival [get_pins [$driver getName]/A] slow]
        + [port_arrival [get_pins [$buffer getName]/A] fast] - [port_arrival [get_pins [$driver getName]/A] fast]}]
      set gain [expr {$gain / 2.0}]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      incr groups_raised
      set centre [expr {($earliest + $latest) / 2.0 - $gain}]
      set reach [expr {$latest - $gain}]
      set pads 0
      while {[info exists pad_delay] && $pads < $port_pad_limit && abs($centre + $pad_delay) < abs($centre)
             && $reach + $pad_delay <= $port_window} {
        add_port_pad $buffer
        set centre [expr {$centre + $pad_delay}]
        set reach [expr {$reach + $pad_delay}]
        incr pads
      }
      puts [format "%s: %+.1f to %+.1f ps, raised above %s (%.1f ps) with %d delay buffers, centre %+.1f ps by estimate" \
        [$buffer getName] $earliest $latest [$driver getName] $gain $pads $centre]
    } elseif {$early && !$late} {
      add_port_pad $buffer
      puts [format "%s: %+.1f to %+.1f ps, one delay buffer added" [$buffer getName] $earliest $latest]
    }
    $buffer setDoNotTouch 1
  }
  set added [expr {$pads_added - $pads_before}]
  puts "port register balance: $added delay buffers added, $pads_removed removed, $groups_raised groups raised"
  return [expr {$added + $pads_removed + $groups_raised}]
}

set pads_added 0
set balance_groups [expr {![string match *.shift.sdc $::env(FLOW_SDC)]}]
if {$balance_groups} {
  balance_port_groups $eco_port_window
  global_connect
  detailed_placement
}

# READY HOLD
# The reroute below wires the new delay cells, and the repair's extraction then times them.
source flow/ready_hold.tcl
ready_hold_branches $hold_margin $port_pad_buffer 1 {}
detailed_placement

# REPAIR
# Setup is aimed 25 ps over zero. The port reference, the register nearest the mean clock arrival, is one
# register for both corners here and one a corner at sign-off; the trim below reads input paths against each
# corner's own. The repair extracts with the router's own extraction, which reads the clock earlier than
# sign-off's behind long trunk nets (the clk_core mean at the slow corner 687.8 against 701.7 ps on one
# layout); the aim covers that, fill and the final extraction, and the last repair below works on sign-off's.
set eco_setup_margin 25

# SURPLUS HOLD CELLS
# Only in the functional pass, after the port groups have moved. The floor keeps 3 ps over the hold margin:
# read against each corner's own port reference, the trim's hold figures at the fast corner were within
# 2.5 ps of sign-off's on the rpt_tready and fronthaul paths (sign-off's wires, layouts of release 1.0).
source flow/hold_trim.tcl
if {$balance_groups} {
  trim_hold_cells $eco_setup_margin [expr {$hold_margin + 3}]
  detailed_placement
}
repair_eco $eco_setup_margin $hold_margin $extraction_rules

# SURPLUS HOLD CELLS ON THE REPAIRED WIRES
# The repair pads hold on endpoints that meet it narrowly, which on one layout put a hold cell back on a path
# that the trim had cleared (rpt_tready to beat[0], then -2.5 ps at sign-off). The trim runs once more on the
# repaired and extracted wires; cells that the legaliser then moves lose the wires of their nets, and the
# router wires those and the trimmed nets.
if {$balance_groups} {
  extract_for_timing $extraction_rules
  if {[trim_hold_cells $eco_setup_margin [expr {$hold_margin + 3}]] > 0} {
    set block [ord::get_db_block]
    set places {}
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [$inst getLocation]
    }
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
        continue
      }
      incr moved
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    puts "second trim: $moved cells moved by the legaliser"
    route_detailed $out_dir/drc_trim.rpt $route_time_limit
  }
}

# REPAIR ON SIGN-OFF'S EXTRACTION
# The repair above times the wires by the router's own extraction, which reads the clock behind the tree's long
# trunk nets up to 20 ps early: on one layout the channel B stations into the occasion control met by 4.5 ps
# on it and missed by 17.9 ps on the extraction that sign-off makes. Its reroute also moves the port groups:
# the coupling on one trunk net in channel B more than doubled from one run to the next, and the fronthaul
# groups went from within 23 ps of the mean to 35 ps after it. So the port groups are balanced once more, and
# one more round of repair runs, both on the extraction that sign-off makes. Cells that they add, resize or
# move, and nets whose pins they change, lose their wires, and the router wires them again. The repair aims
# 8 ps over zero: on one SPEF the router's timer read setup 5.6 ps better than sign-off's timer.
set rcx_setup_margin 8
# The database instance of a timer pin name, whose instance part keeps brackets plainly.
proc db_instance_of_pin {block pin} {
  if {$pin eq "-"} {
    return NULL
  }
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
read_rcx_parasitics $out_dir/rcx_repair
puts [format "sign-off extraction before the last repair: setup %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
set block [ord::get_db_block]
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  return [lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
if {$balance_groups} {
  balance_port_groups $eco_port_window
  global_connect
  detailed_placement
}

# SLEW ON SIGN-OFF'S TIMER
# The router's timer can read a long net's slew far below OpenROAD's (41 against 331.5 ps at one pin of the
# top of da0b67f, where sign-off read 331.5 ps against its limit of 320 ps), so no repair saw it. Each driver
# of a pin that OpenROAD's timer reads over the aim takes the next size of its cell with at least twice its
# drive (the largest there is, if none has), and the reroute below wires its nets again.
proc larger_master {master} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> stem size library]} {
    return ""
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${stem}x(\[0-9\]+)f?_${library}\$" [$candidate getName] -> other] && $other > $size
        && ![dict exists $sizes $other]} {
        dict set sizes $other $candidate
      }
    }
  }
  if {[dict size $sizes] == 0} {
    return ""
  }
  set ordered [lsort -integer [dict keys $sizes]]
  foreach other $ordered {
    if {$other >= 2 * $size} {
      return [dict get $sizes $other]
    }
  }
  return [dict get $sizes [lindex $ordered end]]
}
set slew_aim 290
foreach {driver slew} [rcx_slew_pins $out_dir/rcx_repair $slew_aim] {
  set inst [db_instance_of_pin $block $driver]
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
    puts "slew: $driver reads $slew ps and is left alone"
    continue
  }
  set larger [larger_master [$inst getMaster]]
  if {$larger eq ""} {
    puts "slew: $driver reads $slew ps and has no larger cell"
    continue
  }
  puts "slew: $driver reads $slew ps, [[$inst getMaster] getName] to [$larger getName]"
  $inst swapMaster $larger
}
repair_timing -setup -setup_margin $rcx_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set changed_cells 0
set unwired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed_cells
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set unwired [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set unwired $name $net
  }
}
dict for {name net} $unwired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "last repair: $changed_cells cells new, resized or moved, [dict size $unwired] nets to wire again"
if {[dict size $unwired] > 0} {
  route_detailed $out_dir/drc_last.rpt $route_time_limit
}

# ROUTER CHECK
# A net that the reroute leaves open or in violation is routed again, with the wires of every net on the
# cells within 2 um of the fault. From the second round on, the cell under the fault also moves one um along
# its row first: repair buffers that the ECO put in the strip beside the SE block sat under the grid's via
# stacks, whose pins the incremental route could not reach.
proc router_faults {report_path} {
  set faults {}
  if {[file exists $report_path]} {
    set report [open $report_path r]
    set text [read $report]
    close $report
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \( ([-0-9.]+), ([-0-9.]+) \) - \( ([-0-9.]+), ([-0-9.]+) \)} $text] {
      lappend faults [list $x0 $y0 $x1 $y1]
    }
  }
  return $faults
}

check_routing $out_dir/drc.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(2.0 * $dbu)}]
for {set round 1} {$round <= 3} {incr round} {
  set faults [router_faults $out_dir/drc.rpt]
  if {[llength $faults] == 0} {
    break
  }
  set cleared {}
  set moved 0
  foreach fault $faults {
    lassign [lmap value $fault {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} {
        continue
      }
      if {$round > 1 && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1
          && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [$inst getLocation] x y
        set step [expr {($round % 2 ? -1 : 1) * round(1.0 * $dbu)}]
        $inst setLocation [expr {$x + $step}] $y
        incr moved
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set cleared [$net getName] 1
        }
      }
    }
  }
  if {$moved > 0} {
    detailed_placement
  }
  puts "router check, round $round: [llength $faults] faults, $moved cells moved, [dict size $cleared] nets routed again"
  route_detailed $out_dir/drc_mend.rpt $route_time_limit
  check_routing $out_dir/drc.rpt
}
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
# Timed on the extraction that sign-off makes. The port register report gives each group's registers against
# the mean clock arrival of all registers, at each corner.
read_rcx_parasitics $out_dir/rcx_final
# Slew over the cells' limit of 320 ps on OpenROAD's timer stops the stage, since sign-off would fail it.
set over_limit [rcx_slew_pins $out_dir/rcx_final 320]
if {[dict size $over_limit] > 0} {
  error "slew over 320 ps behind [dict size $over_limit] drivers after the ECO (see $out_dir/rcx_final.slew.txt)"
}
set channel [open $out_dir/port_registers.txt w]
foreach scene {slow fast} {
  set aim [mean_clock_arrival clk_core $scene]
  puts $channel [format "clk_core %s all registers mean %.1f" $scene $aim]
  set block [ord::get_db_block]
  set widest 0.0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_port_* [$inst getName]]} {
      continue
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver ne "" && [string match clkbuf_port_* [$driver getName]]} {
      continue
    }
    set offsets [lmap register [group_registers $inst] {
      expr {[port_arrival [get_pins [$register getName]/CLK] $scene] - $aim}
    }]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set widest [tcl::mathfunc::max $widest [expr {abs($low)}] [expr {abs($high)}]]
    puts $channel [format "clk_core %s %s registers %d from %+.1f to %+.1f" $scene [$inst getName] \
      [llength $offsets] $low $high]
  }
  puts $channel [format "clk_core %s widest %.1f" $scene $widest]
}
close $channel
write_clock_report $out_dir/clock.txt
write_stage_reports $out_dir
write_cell_count $out_dir/cells.txt
report_design_area
