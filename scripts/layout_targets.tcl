proc fail {message} {
  puts "LAYOUT TARGETS FAIL: $message"
  exit 1
}

if {![info exists ::env(LAYOUT_LEVEL)] || $::env(LAYOUT_LEVEL) ni {fpd_part fpd_top}} {
  fail "LAYOUT_LEVEL must be fpd_part or fpd_top"
}
set level $::env(LAYOUT_LEVEL)
set part_db [expr {[info exists ::env(LAYOUT_PART_DB)] ? $::env(LAYOUT_PART_DB) : "build/fpd_part/final/fpd_part.odb"}]
set top_db [expr {[info exists ::env(LAYOUT_TOP_DB)] ? $::env(LAYOUT_TOP_DB) : "build/fpd_top/place/fpd_top.odb"}]
set out_dir [expr {[info exists ::env(LAYOUT_OUT)] ? $::env(LAYOUT_OUT) : "build/checks"}]
set partition_master fpd_part
set partition_names {u_part0 u_part1 u_part2 u_part3}

# TARGETS
# The partition is sized for 63% utilization, a target rather than a limit, so the figure passes within
# 4 points of it. The SLVT share is taken over logic cells, and fill, decap and tap cells are counted apart.
set slvt_max_pct 32.0
set utilization_target_pct 63.0
set utilization_band_pct 4.0
set aspect_min 1.5
set aspect_max 2.0
set channel_max_um 12.0

set failures 0
proc figure {name value limit ok} {
  global failures level
  set result [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-9s %-34s %-12s %-16s %s" $level $name $value $limit $result]
}

proc physical_only {master} {
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    return 1
  }
  return [regexp {^(FILL|DECAP|TAPCELL)} [$master getName]]
}

proc count_cells {block} {
  set counts [dict create logic 0 logic_slvt 0 physical 0 physical_slvt 0 blocks 0 logic_area 0.0 \
    block_area 0.0 tap_area 0.0]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set slvt [string match *_SL [$master getName]]
    if {[$master isBlock]} {
      dict incr counts blocks
      dict set counts block_area [expr {[dict get $counts block_area] + $area}]
    } elseif {[physical_only $master]} {
      dict incr counts physical
      dict incr counts physical_slvt $slvt
      if {[$master getType] eq "CORE_WELLTAP"} {
        dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
      }
    } else {
      dict incr counts logic
      dict incr counts logic_slvt $slvt
      dict set counts logic_area [expr {[dict get $counts logic_area] + $area}]
    }
  }
  return $counts
}

proc share_pct {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 100.0}]
}

proc read_layout {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  read_db $path
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    fail "$path holds no design"
  }
  return $block
}

file mkdir $out_dir
set_thread_count 4

# MOVED COPY
# A copy of the top with one partition shifted, written to show that the channel figures fail.
if {[info exists ::env(LAYOUT_MOVE)]} {
  lassign $::env(LAYOUT_MOVE) name dx dy
  set block [read_layout $top_db]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    fail "no instance $name in $top_db"
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
  $inst setPlacementStatus $status
  write_db $::env(LAYOUT_MOVE_OUT)
  puts "$::env(LAYOUT_MOVE_OUT): $name moved by $dx $dy um"
  exit 0
}

# PARTITION
if {$level eq "fpd_part"} {
  set block [read_layout $part_db]
  set dbu [$block getDbUnitsPerMicron]
  set counts [count_cells $block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
  set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
  set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
  if {$core_area <= 0} {
    fail "$part_db has no core area"
  }
  puts "partition $part_db: die $width x $height um, core [format %.1f $core_area] um2"
  puts [format "cells %d logic (%d SLVT), %d fill, decap and tap (%d SLVT), %d blocks" \
    [dict get $counts logic] [dict get $counts logic_slvt] [dict get $counts physical] \
    [dict get $counts physical_slvt] [dict get $counts blocks]]
  puts ""

  set slvt [share_pct [dict get $counts logic_slvt] [dict get $counts logic]]
  figure "SLVT share" [format %.1f%% $slvt] "<= $slvt_max_pct%" \
    [expr {[dict get $counts logic] > 0 && $slvt <= $slvt_max_pct}]

  # Fill and decap only take the room that the rest leaves, so the cell area is logic, taps and SRAMs.
  set cell_area [expr {[dict get $counts logic_area] + [dict get $counts tap_area] + [dict get $counts block_area]}]
  set utilization [share_pct $cell_area $core_area]
  puts [format "NOTE cell area %.1f um2 over %.1f um2 of core" $cell_area $core_area]
  set low [expr {$utilization_target_pct - $utilization_band_pct}]
  set high [expr {$utilization_target_pct + $utilization_band_pct}]
  figure "utilization" [format %.1f%% $utilization] [format "%.0f%% (%.0f-%.0f)" $utilization_target_pct $low $high] \
    [expr {$utilization >= $low && $utilization <= $high}]
  set aspect [expr {max($width, $height) / min($width, $height)}]
  figure "aspect ratio" [format %.3f $aspect] "$aspect_min-$aspect_max" \
    [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}]

  set channel [open $out_dir/layout_fpd_part.tsv w]
  puts $channel "figure\tvalue"
  foreach key {logic logic_slvt physical physical_slvt} {
    puts $channel "$key\t[dict get $counts $key]"
  }
  puts $channel "failures\t$failures"
  close $channel
  puts ""
  puts "PARTITION TARGETS [expr {$failures ? "FAIL" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

# TOP
# The partition's own run leaves its cell counts, so the share over the whole chip takes four copies of them.
set part_figures $out_dir/layout_fpd_part.tsv
if {![file isfile $part_figures]} {
  fail "$part_figures is missing: run the partition level first"
}
set part_counts [dict create]
set channel [open $part_figures]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] key value
  dict set part_counts $key $value
}
close $channel
foreach key {logic logic_slvt failures} {
  if {![dict exists $part_counts $key]} {
    fail "$part_figures has no $key"
  }
}

set block [read_layout $top_db]
set dbu [$block getDbUnitsPerMicron]
set counts [count_cells $block]
puts "top $top_db"
puts [format "cells %d logic (%d SLVT), %d fill, decap and tap (%d SLVT), %d blocks" \
  [dict get $counts logic] [dict get $counts logic_slvt] [dict get $counts physical] \
  [dict get $counts physical_slvt] [dict get $counts blocks]]
puts ""

set slvt [share_pct [dict get $counts logic_slvt] [dict get $counts logic]]
figure "SLVT share" [format %.1f%% $slvt] "<= $slvt_max_pct%" \
  [expr {[dict get $counts logic] > 0 && $slvt <= $slvt_max_pct}]
set all_cells [expr {[dict get $counts logic] + 4 * [dict get $part_counts logic]}]
set all_slvt [expr {[dict get $counts logic_slvt] + 4 * [dict get $part_counts logic_slvt]}]
set slvt [share_pct $all_slvt $all_cells]
figure "SLVT share, top and 4 partitions" [format %.1f%% $slvt] "<= $slvt_max_pct%" [expr {$slvt <= $slvt_max_pct}]

# CHANNELS
# Channels A, C and B lie between vertically adjacent partitions. The strip runs from the partitions' east
# edge to the notch's west edge, which is also the SE block's west edge below the notch.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set found [lsort [lmap partition $partitions {lindex $partition 0}]]
figure "partitions" [llength $partitions] 4 [expr {$found eq [lsort $partition_names]}]
set partitions [lsort -real -index 2 $partitions]

for {set i 0} {$i < [llength $partitions] - 1} {incr i} {
  lassign [lindex $partitions $i] lower_name lower_x0 lower_y0 lower_x1 lower_y1
  lassign [lindex $partitions [expr {$i + 1}]] upper_name upper_x0 upper_y0 upper_x1 upper_y1
  set overlap [expr {min($lower_x1, $upper_x1) - max($lower_x0, $upper_x0)}]
  set gap [expr {$upper_y0 - $lower_y1}]
  figure "channel $lower_name to $upper_name" [format "%.3f um" $gap] "<= $channel_max_um um" \
    [expr {$overlap > 0 && $gap > 0 && $gap <= $channel_max_um}]
}

set outline [lmap point [[$block getDieAreaPolygon] getPoints] {
  list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
}]
set xs [lsort -real -unique [lmap point $outline {lindex $point 0}]]
set ys [lsort -real -unique [lmap point $outline {lindex $point 1}]]
if {[llength $outline] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
  figure "L-shaped outline" "[llength $outline] corners" "6 corners" 0
} else {
  set notch_x [lindex $xs 1]
  set notch_y [lindex $ys 1]
  puts [format "NOTE outline %.3f x %.3f um, notch from x %.3f and y %.3f" [lindex $xs 2] [lindex $ys 2] $notch_x $notch_y]
  foreach partition $partitions {
    lassign $partition name x0 y0 x1 y1
    set gap [expr {$notch_x - $x1}]
    figure "strip beside $name" [format "%.3f um" $gap] "<= $channel_max_um um" \
      [expr {$gap > 0 && $gap <= $channel_max_um}]
  }
}
if {[llength $partitions] > 0} {
  set west [tcl::mathfunc::min {*}[lmap partition $partitions {lindex $partition 1}]]
  set south [lindex $partitions 0 2]
  set north [expr {[lindex $ys end] - [lindex $partitions end 4]}]
  puts [format "NOTE margins to the die edge: west %.3f, south %.3f, north %.3f um" $west $south $north]
}

set part_failures [dict get $part_counts failures]
puts ""
if {$part_failures} {
  puts "FAIL $part_failures partition figures, see its own run"
}
puts "LAYOUT TARGETS [expr {$failures || $part_failures ? "FAIL" : "PASS"}]"
exit [expr {$failures || $part_failures ? 1 : 0}]
