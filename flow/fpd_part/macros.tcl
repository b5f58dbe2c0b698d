# SRAM ROW
# Pairs stand back to back (R0 with its pins west, MY with its pins east), so each inner channel faces the
# pins of two macros and the outer ones the pins of one. Three pairs of tone banks, then the covariance pair
# of two stacked columns at the east end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054

proc sram_instances {block master_name} {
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

set tone_banks [sram_instances $block fakeram_256x128]
set covariance_banks [sram_instances $block fakeram_256x64]
if {[llength $tone_banks] != 6 || [llength $covariance_banks] != 4} {
  error "expected 6 tone and 4 covariance SRAMs, found [llength $tone_banks] and [llength $covariance_banks]"
}

set macro_width 16.72
set pair_pitch [expr {2 * $macro_width + $inner_channel}]
set row_x [expr {round(([lindex $core_area 0] + $outer_channel) / $site_width) * $site_width}]

set columns {}
foreach {west east} $tone_banks {
  lappend columns [list $west] [list $east]
}
lappend columns [lrange $covariance_banks 0 1] [lrange $covariance_banks 2 3]

set column_index 0
foreach column $columns {
  set pair [expr {$column_index / 2}]
  set orient [expr {$column_index % 2 == 0 ? "R0" : "MY"}]
  set x [expr {$row_x + $pair * $pair_pitch + ($column_index % 2) * $macro_width}]
  set y $macro_row_y
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $sram_stack_gap}]
  }
  incr column_index
}

foreach inst [concat $tone_banks $covariance_banks] {
  $inst setPlacementStatus FIRM
}
