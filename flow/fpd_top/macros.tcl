set block [ord::get_db_block]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# PARTITIONS
set partitions [instances_of $block fpd_part]
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}
foreach inst $partitions y $partition_y orient $partition_orients {
  place_macro -macro_name [$inst getName] -location [list $partition_x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# No cell abuts a partition: the ECO's reroute once left the pin of a buffer 0.3 um east of a partition
# without access. A hard blockage rings each partition, clipped to the core.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst $partitions {
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - round($partition_halo * $dbu)) / double($dbu)}]
  set y0 [expr {max([$core yMin], [$box yMin] - round($partition_halo * $dbu)) / double($dbu)}]
  set x1 [expr {([$box xMax] + round($partition_halo * $dbu)) / double($dbu)}]
  set y1 [expr {([$box yMax] + round($partition_halo * $dbu)) / double($dbu)}]
  set inner_x0 [expr {[$box xMin] / double($dbu)}]
  set inner_x1 [expr {[$box xMax] / double($dbu)}]
  set inner_y0 [expr {[$box yMin] / double($dbu)}]
  set inner_y1 [expr {[$box yMax] / double($dbu)}]
  foreach region [list [list $x0 $y0 $x1 $inner_y0] [list $x0 $inner_y1 $x1 $y1] \
                       [list $x0 $inner_y0 $inner_x0 $inner_y1] [list $inner_x1 $inner_y0 $x1 $inner_y1]] {
    lassign $region rx0 ry0 rx1 ry1
    if {$rx1 > $rx0 && $ry1 > $ry0} {
      create_blockage -region $region
    }
  }
}

# PROFILE SRAMS
set srams [instances_of $block fakeram_256x64]
if {[llength $srams] != 4} {
  error "expected 4 profile SRAMs, found [llength $srams]"
}
set y $sram_column_y
foreach inst $srams {
  place_macro -macro_name [$inst getName] -location [list $sram_column_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y + [[$inst getMaster] getHeight] / double([$block getDbUnitsPerMicron]) + $sram_stack_gap}]
}
# The SRAM pins face west, so the placer keeps a strip in front of them free for their wires. The blockage
# is soft, because the row ends there hold taps and the legalizer may still put hold buffers in it.
create_blockage -soft -region [list [expr {$sram_column_x - $sram_pin_keepout}] $sram_column_y $sram_column_x $y]

# REGIONS
# Stations sit in the channel where their partitions' pins are, at its east end, and the rest of the top
# logic in the SE block. Channel C and the strip are left to repeaters.
proc make_region {block name boxes members} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name: [llength $members] cells in $boxes"
}

proc cells_under {block prefixes} {
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match "${prefix}.*" [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

set channel_east [expr {$notch_x - 0.54}]
set channel_west [expr {$channel_east - 90}]
set channel_a_y [expr {[lindex $partition_y 0] + $partition_height}]
set channel_b_y [expr {[lindex $partition_y 2] + $partition_height}]
set station_a_prefixes {u_tone_station_a u_occ_station_a u_ret_station0 u_ret_station1}
set station_b_prefixes {u_tone_station_b u_occ_station_b u_ret_station2 u_ret_station3}
set station_a_cells [cells_under $block $station_a_prefixes]
set station_b_cells [cells_under $block $station_b_prefixes]

# Synthesis leaves the gates between a station and its partitions (inverters after the stations' QN
# outputs, the status gating) at the top of the hierarchy. A gate whose every other pin belongs to one
# channel's stations and partitions joins that channel, so the last stretch to the partition pins stays short.
# Nets of wide fanout, such as the reset, are not buffered yet and do not count.
proc channel_of_net_ends {inst side_of} {
  set sides {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $::channel_fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set name [$other_inst getName]
      if {![dict exists $side_of $name]} {
        return ""
      }
      dict set sides [dict get $side_of $name] 1
    }
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
  }
  if {[dict size $sides] != 1} {
    return ""
  }
  return [lindex [dict keys $sides] 0]
}

set channel_fanout_limit 32
set side_of {}
foreach inst $station_a_cells {
  dict set side_of [$inst getName] a
}
foreach inst $station_b_cells {
  dict set side_of [$inst getName] b
}
foreach name {u_part0 u_part1} {
  dict set side_of $name a
}
foreach name {u_part2 u_part3} {
  dict set side_of $name b
}
for {set pass 0} {$pass < 3} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isBlock] || [dict exists $side_of $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set side [channel_of_net_ends $inst $side_of]
    if {$side eq "a"} {
      lappend station_a_cells $inst
    } elseif {$side eq "b"} {
      lappend station_b_cells $inst
    } else {
      continue
    }
    dict set side_of $name $side
    incr joined
  }
  puts "channel gates, pass $pass: $joined joined"
}
make_region $block channel_a [list [list $channel_west [expr {$channel_a_y + 0.54}] $channel_east \
  [expr {[lindex $partition_y 1] - 0.54}]]] $station_a_cells
make_region $block channel_b [list [list $channel_west [expr {$channel_b_y + 0.54}] $channel_east \
  [expr {[lindex $partition_y 3] - 0.54}]]] $station_b_cells

# The fronthaul receive stage holds the fronthaul port registers, which sit at the notch's inner corner
# beside their pins.
set fronthaul_cells [cells_under $block {u_fh_rx}]
set fronthaul_box [list $notch_x [expr {$notch_y - $fronthaul_span}] [expr {$notch_x + $fronthaul_span}] \
  [expr {$notch_y - $core_inset}]]
make_region $block fronthaul [list $fronthaul_box] $fronthaul_cells

set se_cells {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getGroup] eq "NULL"} {
    lappend se_cells $inst
  }
}
# The SE block's region leaves out the fronthaul corner.
make_region $block se_block [list \
  [list $notch_x $core_inset [expr {$die_width - $core_inset}] [expr {$notch_y - $fronthaul_span}]] \
  [list [expr {$notch_x + $fronthaul_span}] [expr {$notch_y - $fronthaul_span}] [expr {$die_width - $core_inset}] \
    [expr {$notch_y - $core_inset}]]] $se_cells
