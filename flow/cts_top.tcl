source flow/load_corners.tcl
read_sdc $::env(FLOW_SDC)
source flow/cell_count.tcl
source flow/stage_reports.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT REGISTERS
# Port budgets count from the mean clock arrival at all registers of a clock, and DR11 holds the port
# registers within 30 ps of it. The tree builder reaches the fronthaul corner late, so the core's port
# registers on the ungated root leave the tree too, and are hung on it afterwards in groups of nearby
# registers, each by a buffer of its own at the level that brings them nearest the mean.
proc port_registers {} {
  set registers {}
  foreach port [get_ports -filter "direction == input"] {
    if {[regexp {^(clk_|rst_|scan_|test_mode)} [get_full_name $port]]} {
      continue
    }
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      lappend registers [get_full_name $cell]
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {[regexp {^scan_} [get_full_name $port]]} {
      continue
    }
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      lappend registers [get_full_name $cell]
    }
  }
  set pins {}
  foreach register [lsort -unique $registers] {
    if {$register ne ""} {
      lappend pins {*}[get_pins -quiet $register/CLK]
    }
  }
  return $pins
}

# Arrivals are taken midway between early and late, as the port budgets' mean is.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc port_arrivals {pins clock scene} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $scene]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

proc write_port_register_report {path pins} {
  set channel [open $path w]
  foreach clock {clk_core clk_fabric} {
    foreach scene {slow fast} {
      set values [dict values [port_arrivals $pins $clock $scene]]
      if {[llength $values] == 0} {
        puts $channel "$clock $scene registers 0"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set reference [mean_clock_arrival $clock $scene]
      puts $channel [format "%s %s all registers mean %.1f" $clock $scene $reference]
      puts $channel [format "%s %s registers %d mean %.1f below %.1f above %.1f" $clock $scene \
        [llength $values] $mean [expr {$mean - [tcl::mathfunc::min {*}$values]}] \
        [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
    }
  }
  close $channel
}

# The timer names brackets plainly, the database keeps them escaped.
proc db_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc x_sorted {insts} {
  set keyed [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc chunks_of {insts size} {
  set chunks {}
  for {set first 0} {$first < [llength $insts]} {incr first $size} {
    lappend chunks [lrange $insts $first [expr {$first + $size - 1}]]
  }
  return $chunks
}

# Every register behind rpt_tready takes the ready in one cycle (the source loads its next beat on the edge
# that samples it), so the input's setup and hold are alike at each of them only at one arrival. They hang
# on one root buffer, whose leaves serve them in groups, and stay out of the other groups.
set block [ord::get_db_block]
set ready_registers {}
foreach cell [get_fanout -from [get_ports rpt_tready] -endpoints_only -only_cells] {
  dict set ready_registers [[db_instance $block [get_full_name $cell]] getName] 1
}

set port_clock_pins [port_registers]
set port_groups {}
set ready_insts {}
foreach pin $port_clock_pins {
  set inst [db_instance $block [file dirname [get_full_name $pin]]]
  set term [$inst findITerm CLK]
  if {[[$term getNet] getName] ne "clk_core"} {
    continue
  }
  if {[dict exists $ready_registers [$inst getName]]} {
    lappend ready_insts $inst
    continue
  }
  set group [$inst getGroup]
  dict lappend port_groups [expr {$group eq "NULL" ? "none" : [$group getName]}] $inst
}
set port_chunks {}
dict for {group_name members} $port_groups {
  lappend port_chunks {*}[chunks_of [x_sorted $members] $port_chunk_size]
}
set ready_chunks [chunks_of [x_sorted $ready_insts] $port_chunk_size]
foreach chunk [concat $port_chunks $ready_chunks] {
  foreach inst $chunk {
    [$inst findITerm CLK] disconnect
  }
}
puts "port registers: [tcl::mathop::+ {*}[lmap chunk $port_chunks {llength $chunk}]] on the core's root in [llength $port_chunks] groups, [llength $ready_insts] behind rpt_tready in [llength $ready_chunks] groups on one root"

# SRAM CLOCK PINS
# As in the partition, the profile SRAMs leave the tree builder's macro tree and are hung on register
# leaves afterwards. The partitions stay on the tree as sinks with the insertion delay of their views.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# CLOCK TREE
# The tree's root buffer can land hundreds of microns from the clock port on the south edge, and one run left
# that wire unbuffered (71 fF, 228 ps of slew at the port and 378 ps through the root buffer).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
repair_clock_nets

# SRAMS ON THE REGISTER TREE
# The SRAM pins face west into the SE block. Each SRAM gets a buffer just west of its clock pin, fed from
# the ungated tree above its nearest leaf buffer, at the level that brings it nearest its aim.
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

proc root_of {net} {
  for {set driver [driver_of $net]} {$driver ne ""} {set driver [driver_of $net]} {
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

proc slow_rise_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 1 [get_pins $pin_name]]
  if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clk_core arrival at $pin_name: $text"
  }
  return $late
}

set dbu [$block getDbUnitsPerMicron]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] && [ungated $net] \
    && [root_of $net] eq "clk_core"} {
    dict set leaf_buffers [$driver getName] $driver
  }
}

# Leaves of the SE block stand for the registers that talk to the SRAMs.
set leaf_sample {}
set count 0
set se_x0 [expr {round($notch_x * $dbu)}]
dict for {name leaf} $leaf_buffers {
  lassign [$leaf getLocation] leaf_x leaf_y
  if {$leaf_x >= $se_x0 && $count % 4 == 0} {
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
  set x [expr {[[$sram getBBox] xMin] - round($sram_buffer_gap * $dbu) - [$sram_clock_master getWidth]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
  # Cells outside the SE block's group are legalized out of its region, so the buffer joins it.
  [$block findGroup se_block] addInst $buffer
  lappend sram_feeds [list $pin $buffer $feeds]
  incr index
}
global_connect
detailed_placement

foreach entry $sram_feeds {
  lassign $entry pin buffer feeds
  # The database keeps the brackets of the generate names escaped, which the pin search needs as well.
  set pin_name [[$pin getInst] getName]/clk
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

# PORT REGISTERS ON THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
set port_aim [dict create slow [mean_clock_arrival clk_core slow] fast [mean_clock_arrival clk_core fast]]
set port_clock_master [[ord::get_db] findMaster $port_clock_buffer]
proc nearest_leaf {x y} {
  set best_distance -1
  dict for {name leaf} $::leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_leaf $leaf
    }
  }
  return $best_leaf
}

proc centre_of {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# A buffer at the centre of its loads, on a clock net of its own, in the region of its first load.
proc port_buffer {name loads region_inst} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::port_clock_master clkbuf_port_$name]
  set net [odb::dbNet_create $block clknet_port_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach term $loads {
    $term connect $net
  }
  lassign [centre_of [lmap term $loads {$term getInst}]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set group [$region_inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  return $buffer
}

# The feeds of a group: the nets above its nearest leaf buffer, from the leaf up.
proc feeds_above {leaf} {
  set feeds [list [[$leaf findITerm Y] getNet]]
  set driver $leaf
  while {$driver ne "" && [llength $feeds] < $::port_feed_levels} {
    set feed [[$driver findITerm A] getNet]
    set driver [driver_of $feed]
    if {$driver ne ""} {
      lappend feeds $feed
    }
  }
  return $feeds
}

# A group's offset from the mean of all registers, midway between the corners.
proc port_offset {chunk aim} {
  estimate_parasitics -placement
  set offsets {}
  foreach scene {slow fast} {
    set arrivals [lmap inst $chunk {clock_arrival [get_pins [$inst getName]/CLK] clk_core $scene}]
    lappend offsets [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [dict get $aim $scene]}]
  }
  return [expr {([lindex $offsets 0] + [lindex $offsets 1]) / 2.0}]
}

# PARTITION BUS REGISTERS
# The registers that launch into the partitions' inputs and capture their outputs (the bus stations) set the
# partitions' input budget, which counts from the partition's own mean clock, and the partitions' clock pins
# come early in the tree. The tree builder's H-tree hangs some of a channel's stations below a branch that runs
# back to them from the notch corner: on the layout of one run the east end of channel B sat 169 ps after the
# mean at SS, and tone_valid reached u_part3 367 ps after the partition's clock against its budget of 310 ps.
# Every leaf that clocks such registers and sits later than the window takes, from the nets above it, the latest
# feed inside the window. Branches left without a load are removed.
proc partition_bus_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach register [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
      [get_fanout -from $outputs -endpoints_only -only_cells]] {
      lappend registers [get_full_name $register]
    }
  }
  set insts {}
  foreach name [lsort -unique $registers] {
    # Ports among the start and end points have no cell name.
    if {$name eq ""} {
      continue
    }
    set inst [db_instance [ord::get_db_block] $name]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set insts [$inst getName] $inst
    }
  }
  return $insts
}

proc leaf_registers {leaf} {
  set registers {}
  foreach term [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal] && [regexp {^(DFF|SDF)} [[[$term getInst] getMaster] getName]]} {
      lappend registers [$term getInst]
    }
  }
  return $registers
}

proc remove_unloaded {net} {
  set block [ord::get_db_block]
  while {[llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return
    }
    set feed [[$driver findITerm A] getNet]
    foreach term [$driver getITerms] {
      $term disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $feed
  }
}

set bus_registers [partition_bus_registers]
puts "partition bus registers: [dict size $bus_registers]"
set bus_leaves {}
dict for {name leaf} $leaf_buffers {
  set registers [leaf_registers $leaf]
  set bus_count 0
  foreach register $registers {
    if {[dict exists $bus_registers [$register getName]]} {
      incr bus_count
    }
  }
  if {$bus_count > 0 && 2 * $bus_count >= [llength $registers]} {
    lappend bus_leaves $leaf
  }
}
puts "leaves that clock mainly partition bus registers: [llength $bus_leaves]"
foreach leaf $bus_leaves {
  set registers [leaf_registers $leaf]
  set offset [port_offset $registers $port_aim]
  if {$offset <= $bus_window} {
    continue
  }
  set feeds {}
  set driver $leaf
  while {[llength $feeds] < $bus_feed_levels} {
    set feed [[$driver findITerm A] getNet]
    lappend feeds $feed
    set driver [driver_of $feed]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
  }
  set offsets [list $offset]
  foreach feed [lrange $feeds 1 end] {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $feed
    lappend offsets [port_offset $registers $port_aim]
  }
  set best_feed ""
  foreach feed $feeds candidate $offsets {
    if {$candidate <= $bus_window && ($best_feed eq "" || $candidate > $best_offset)} {
      set best_feed $feed
      set best_offset $candidate
    }
  }
  if {$best_feed eq ""} {
    set best_offset [tcl::mathfunc::min {*}$offsets]
    set best_feed [lindex $feeds [lsearch -exact $offsets $best_offset]]
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $best_feed
  remove_unloaded [lindex $feeds 0]
  puts [format "%d partition bus registers by %s: %+.1f ps from the mean, now from %s at %+.1f ps" \
    [llength $registers] [$leaf getName] $offset [$best_feed getName] $best_offset]
}
global_connect
detailed_placement

set port_feeds {}
set index 0
foreach chunk $port_chunks {
  set buffer [port_buffer $index [lmap inst $chunk {$inst findITerm CLK}] [lindex $chunk 0]]
  set feeds [feeds_above [nearest_leaf {*}[centre_of $chunk]]]
  [$buffer findITerm A] connect [lindex $feeds 0]
  lappend port_feeds [list $chunk $buffer $feeds]
  incr index
}

set ready_leaves {}
foreach chunk $ready_chunks {
  lappend ready_leaves [port_buffer ready_$index [lmap inst $chunk {$inst findITerm CLK}] [lindex $chunk 0]]
  incr index
}
set ready_root [port_buffer ready_root [lmap leaf $ready_leaves {$leaf findITerm A}] [lindex $ready_insts 0]]
set feeds [feeds_above [nearest_leaf {*}[centre_of $ready_insts]]]
[$ready_root findITerm A] connect [lindex $feeds 0]
lappend port_feeds [list $ready_insts $ready_root $feeds]
global_connect
detailed_placement

# Each group takes the latest feed that is not late, and delay buffers ahead of its own buffer then bring it
# to the mean. A second pass starts again from each group's feeds, once every group loads the tree. A group's
# offset is the midpoint of its offsets at the two corners: the groups' short branches scale with the cells and
# the tree's long trunk partly with its wires, so a group on the mean at the slow corner sat 30 ps early at the
# fast one, and sign-off holds both to one window.

proc remove_pads {buffer} {
  set driver [driver_of [[$buffer findITerm A] getNet]]
  while {$driver ne "" && [string match clkpad_port_* [$driver getName]]} {
    set feed [[$driver findITerm A] getNet]
    set pad_net [[$driver findITerm Y] getNet]
    [$buffer findITerm A] disconnect
    foreach term [$driver getITerms] {
      $term disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $pad_net
    [$buffer findITerm A] connect $feed
    set driver [driver_of $feed]
  }
}

proc balance_group {chunk buffer feeds aim} {
  global pad_index
  set block [ord::get_db_block]
  remove_pads $buffer
  set offsets {}
  foreach feed $feeds {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    lappend offsets [port_offset $chunk $aim]
  }
  set best_feed ""
  foreach feed $feeds offset $offsets {
    if {$offset <= $::port_tolerance && ($best_feed eq "" || $offset > $best_offset)} {
      set best_feed $feed
      set best_offset $offset
    }
  }
  if {$best_feed eq ""} {
    set best_offset [tcl::mathfunc::min {*}$offsets]
    set best_feed [lindex $feeds [lsearch -exact $offsets $best_offset]]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best_feed
  set pads 0
  set feed $best_feed
  set group [$buffer getGroup]
  lassign [$buffer getLocation] x y
  while {$best_offset < -$::port_tolerance && $pads < $::port_pad_limit} {
    set pad [odb::dbInst_create $block $::pad_master clkpad_port_$pad_index]
    set pad_net [odb::dbNet_create $block clknet_pad_$pad_index]
    incr pad_index
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $pad_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $pad
    }
    set offset [port_offset $chunk $aim]
    if {$offset > $::port_tolerance} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      foreach term [$pad getITerms] {
        $term disconnect
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      break
    }
    set feed $pad_net
    set best_offset $offset
    incr pads
  }
  return [format "%d port registers by %s from %s and %d delay buffers, %+.1f ps from the mean of all registers at the corners' midpoint" \
    [llength $chunk] [$buffer getName] [$best_feed getName] $pads $best_offset]
}

set pad_master [[ord::get_db] findMaster $port_pad_buffer]
set pad_index 0
foreach pass {1 2} {
  foreach entry $port_feeds {
    lassign $entry chunk buffer feeds
    set line [balance_group $chunk $buffer $feeds $port_aim]
    if {$pass == 2} {
      puts $line
    }
  }
}
global_connect
detailed_placement
set port_clock_cells [get_cells -quiet {clkbuf_port_* clkpad_port_*}]
set_dont_touch $port_clock_cells

# CONSTRAINTS WITH THE TREE
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_clock_report $out_dir/clock_tree.txt

estimate_parasitics -placement
write_port_register_report $out_dir/port_registers_tree.txt $port_clock_pins

# READY TRUNK
# Hold repair would put delay cells on the logic that every register behind rpt_tready shares, and so lengthen
# the setup path of them all: on one layout the shift pass put two on the output of the first gate and took
# the input to -65 ps. Every net of the input's cone that feeds no register pin is kept from the repairs, so
# hold is mended at the registers alone.
proc sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [[$inst getMaster] getName]]}]
}
set ready_trunk {}
set visited {}
set pending [list [[$block findBTerm rpt_tready] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set feeds_register 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal]} {
      continue
    }
    if {[sequential $inst]} {
      set feeds_register 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {!$feeds_register} {
    lappend ready_trunk $net
  }
}
foreach net $ready_trunk {
  $net setDoNotTouch 1
}
puts "rpt_tready cone: [dict size $visited] nets, [llength $ready_trunk] of them feed no register and are kept from the repairs"

# SETUP AND HOLD REPAIR
source flow/ready_hold.tcl
ready_hold_branches $hold_margin $port_pad_buffer 3 {estimate_parasitics -placement}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
write_port_register_report $out_dir/port_registers.txt $port_clock_pins
write_clock_report $out_dir/clock.txt
write_stage_reports $out_dir
write_cell_count $out_dir/cells.txt
report_design_area

# SAVE
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
