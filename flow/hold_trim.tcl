# SURPLUS HOLD CELLS
# Hold repair before the tree was final can leave more delay cells on a path than hold needs once the port
# groups are balanced. Where such a path misses the setup aim at the slow corner, one of its hold cells is
# taken out if the worst hold path through that cell keeps the floor at the fast corner without the cell's
# own delay. The loads move to the cell's input net, whose wires are destroyed so that the reroute wires it.
proc point_arrivals {path_end} {
  set arrivals {}
  foreach point [get_property $path_end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $arrivals
}

proc remove_hold_cell {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach term [$out_net getITerms] {
    if {[$term getInst] ne $inst} {
      lappend loads $term
    }
  }
  foreach term [$inst getITerms] {
    $term disconnect
  }
  foreach term $loads {
    $term disconnect
    $term connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  if {[$in_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$in_net getWire]
  }
}

proc trim_hold_cells {setup_aim hold_floor {apply 1}} {
  set block [ord::get_db_block]
  set removed 0
  set kept 0
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_aim -group_path_count 100000 \
    -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }

  # Each endpoint is timed again, since a cell taken out for an earlier one can lie on its path.
  set taken {}
  foreach endpoint $endpoints {
    set target [get_pins -quiet $endpoint]
    if {$target eq ""} {
      set target [get_ports $endpoint]
    }
    set path_end [lindex [find_timing_paths -to $target -path_delay max -scenes slow] 0]
    if {$path_end eq "" || [get_property $path_end slack] >= $setup_aim} {
      continue
    }
    set setup_slack [get_property $path_end slack]
    set choice ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set pin_name [get_full_name $pin]
      if {[file tail $pin_name] ne "Y"} {
        continue
      }
      set cell_name [file dirname $pin_name]
      set inst [$block findInst $cell_name]
      if {$inst eq "NULL" || ![string match hold* $cell_name] || [dict exists $taken $cell_name]} {
        continue
      }
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set out_net [[$inst findITerm Y] getNet]
      set in_net [[$inst findITerm A] getNet]
      if {[llength [$out_net getBTerms]] > 0 || [$out_net isDoNotTouch] || [$in_net isDoNotTouch]} {
        continue
      }
      set hold_path [lindex [find_timing_paths -through $pin -path_delay min -scenes fast] 0]
      if {$hold_path eq ""} {
        continue
      }
      set arrivals [point_arrivals $hold_path]
      if {![dict exists $arrivals $cell_name/A] || ![dict exists $arrivals $pin_name]} {
        continue
      }
      set delay [expr {[dict get $arrivals $pin_name] - [dict get $arrivals $cell_name/A]}]
      set hold_slack [get_property $hold_path slack]
      if {$hold_slack - $delay >= $hold_floor} {
        set choice [list $inst $cell_name $hold_slack $delay]
        break
      }
    }
    if {$choice eq ""} {
      incr kept
      continue
    }
    lassign $choice inst cell_name hold_slack delay
    puts [format "hold cell %s off %s: setup %.1f at slow, hold %.1f at fast less %.1f" $cell_name $endpoint \
      $setup_slack $hold_slack $delay]
    dict set taken $cell_name 1
    if {$apply} {
      remove_hold_cell $inst
    }
    incr removed
  }
  puts "surplus hold cells: $removed removed, $kept paths under the setup aim without one"
  return $removed
}
