# SCAN ENABLE TREE
# Both modes hold scan_en by case analysis, so no repair sees its slew, and the buffers that repair_design
# leaves on it serve loads far apart. The enable is rebuilt here as a tree by location: the sinks are split at
# the median of their longer side until a group is small enough for one buffer, each group is driven from
# its centre, and the drivers are joined in fours up to the port buffer.
proc se_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc se_location {term} {
  set box [[$term getInst] getBBox]
  if {[[[$term getInst] getMaster] isBlock]} {
    set box [$term getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the sinks into parts of about equal size along the longer side, part by part.
proc se_split {entries parts} {
  if {$parts <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first_parts / $parts}]
  return [concat [se_split [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [se_split [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc se_group_of {insts} {
  set counts {}
  foreach inst $insts {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      dict incr counts [$group getName]
    }
  }
  set best ""
  set best_count 0
  dict for {name count} $counts {
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  return $best
}

# entries: {term x y}; returns the input term of the new driver
proc se_build {entries} {
  global se_index se_leaf_size se_block
  set len [llength $entries]
  if {$len <= $se_leaf_size} {
    set master $::se_leaf_master
    set children $entries
  } else {
    set master $::se_node_master
    set children {}
    set parts [expr {min(4, ($len + $se_leaf_size - 1) / $se_leaf_size)}]
    foreach part [se_split $entries $parts] {
      set input [se_build $part]
      lassign [se_location $input] x y
      lappend children [list $input $x $y]
    }
  }
  set buffer [odb::dbInst_create $se_block $master se_tree_$se_index]
  set net [odb::dbNet_create $se_block se_tree_net_$se_index]
  incr se_index
  [$buffer findITerm Y] connect $net
  set loads {}
  foreach child $children {
    set term [lindex $child 0]
    $term connect $net
    lappend loads [$term getInst]
  }
  set xs [lmap child $children {lindex $child 1}]
  set ys [lmap child $children {lindex $child 2}]
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  set group [se_group_of $loads]
  if {$group ne ""} {
    [$se_block findGroup $group] addInst $buffer
  }
  return [$buffer findITerm A]
}

set se_block [ord::get_db_block]
set se_index 0
set se_leaf_master [[ord::get_db] findMaster $scan_enable_leaf_buffer]
set se_node_master [[ord::get_db] findMaster $scan_enable_node_buffer]
set se_leaf_size $scan_enable_leaf_size

# buffer_ports passes over an input under case analysis, so the enable gets its port buffer here, at the
# port. Every buffer behind it goes, and its loads join the port buffer's net.
set se_port [$se_block findBTerm scan_en]
set se_port_net [$se_port getNet]
set se_port_buffer [odb::dbInst_create $se_block $se_node_master se_port_buffer]
set se_trunk [odb::dbNet_create $se_block se_port_net]
foreach term [$se_port_net getITerms] {
  $term disconnect
  $term connect $se_trunk
}
[$se_port_buffer findITerm A] connect $se_port_net
[$se_port_buffer findITerm Y] connect $se_trunk
set se_pin_box [$se_port getBBox]
$se_port_buffer setLocation [$se_pin_box xMin] [$se_pin_box yMin]
$se_port_buffer setPlacementStatus PLACED
set se_sinks {}
set se_buffers {}
set se_pending [list $se_trunk]
while {[llength $se_pending] > 0} {
  set net [lindex $se_pending 0]
  set se_pending [lrange $se_pending 1 end]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {$inst ne $se_port_buffer && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend se_buffers $inst
      lappend se_pending [[$inst findITerm Y] getNet]
    } else {
      lappend se_sinks $term
    }
  }
}
foreach term $se_sinks {
  $term disconnect
}
foreach inst $se_buffers {
  set net [[$inst findITerm Y] getNet]
  foreach term [$inst getITerms] {
    $term disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set se_entries [lmap term $se_sinks {concat [list $term] [se_location $term]}]
set se_root [se_build $se_entries]
$se_root connect $se_trunk
puts "scan enable tree: [llength $se_sinks] sinks, $se_index buffers, [llength $se_buffers] buffers removed"
