proc fail {message} {
  puts "BUS ROUTES FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set def_file [setting BUS_ROUTES_DEF build/fpd_top/final/fpd_top.def]
set part_lef [setting BUS_ROUTES_PART_LEF build/fpd_part/final/fpd_part.lef]
set plan_file [setting BUS_ROUTES_PLAN doc/bus_plan.csv]
set out_dir [setting BUS_ROUTES_OUT build/checks]
set platform_dir $::env(PLATFORM_DIR)
set partition_names {u_part0 u_part1 u_part2 u_part3}

# BUS PLAN
# The plan's bit lists say which partition ports make up each bus family (tone0 to tone3 are family tone).
set families [dict create]
set channel [open [need_file $plan_file]]
set header [split [gets $channel] ,]
set bus_column [lsearch -exact $header bus]
set bits_column [lsearch -exact $header bits]
if {$bus_column < 0 || $bits_column < 0} {
  fail "$plan_file has no bus or bits column"
}
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != [llength $header]} {
    fail "$plan_file: a row has [llength $fields] fields for [llength $header] columns: $line"
  }
  set family [regsub {\d+$} [lindex $fields $bus_column] ""]
  foreach word [lindex $fields $bits_column] {
    dict set families $family [regsub {\[.*$} $word ""] 1
  }
}
close $channel
set family_of [dict create]
dict for {family groups} $families {
  foreach group [dict keys $groups] {
    dict set family_of $group $family
  }
}

# LAYOUT
read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [need_file $platform_dir/lef/fakeram_256x128.lef]
read_lef [need_file $platform_dir/lef/fakeram_256x64.lef]
read_lef [need_file $part_lef]
read_def [need_file $def_file]
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$def_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]
source flow/fpd_top/settings.tcl

set levels {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set levels [$layer getRoutingLevel] [$layer getName]
  }
}

# REGIONS
# The partitions must stand where the settings put them, or the regions below would not describe this layout.
set boxes {}
foreach name $partition_names y $partition_y {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$def_file has no $name"
  }
  set box [$inst getBBox]
  if {abs([$box xMin] - round($partition_x * $dbu)) > 1 || abs([$box yMin] - round($y * $dbu)) > 1} {
    fail "$name stands at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]), the settings at ($partition_x, $y)"
  }
  lappend boxes [list over_$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Channels A, C and B are the gaps between the stacked partitions, where macros.tcl puts the station regions of
# A and B. The strip runs beside the whole leg, and the SE block is the die east of the strip below the notch.
# Whatever lies in none of them is the margin round the leg.
proc micron_box {name x0 y0 x1 y1} {
  return [list $name [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] [expr {round($x1 * $::dbu)}] \
    [expr {round($y1 * $::dbu)}]]
}
foreach name {channel_a channel_c channel_b} lower {0 1 2} {
  lappend boxes [micron_box $name $partition_x [expr {[lindex $partition_y $lower] + $partition_height}] $strip_x \
    [lindex $partition_y [expr {$lower + 1}]]]
}
lappend boxes [micron_box strip $strip_x 0 $notch_x $leg_height]
lappend boxes [micron_box se_block $notch_x 0 $die_width $notch_y]
set region_names [concat [lmap box $boxes {lindex $box 0}] margin pin_access]
file mkdir $out_dir
set table [open $out_dir/bus_regions.csv w]
puts $table "region,x0_um,y0_um,x1_um,y1_um"
foreach box $boxes {
  puts $table [join [concat [lindex $box 0] [lmap value [lrange $box 1 end] {format %.3f [expr {$value / double($dbu)}]}]] ,]
}
close $table

proc region_of_point {x y} {
  foreach box $::boxes {
    lassign $box name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return margin
}

# Length of a straight wire in each region. A wire on a partition pin of its own net is pin access, not wire over
# the partition.
proc clip {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

proc overlap {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  if {$y0 == $y1} {
    return [expr {$y0 >= $by0 && $y0 < $by1 ? [clip $x0 $x1 $bx0 $bx1] : 0}]
  }
  return [expr {$x0 >= $bx0 && $x0 < $bx1 ? [clip $y0 $y1 $by0 $by1] : 0}]
}

proc region_lengths {x0 y0 x1 y1 pin_boxes} {
  set lengths [dict create]
  set rest [expr {($x1 - $x0) + ($y1 - $y0)}]
  foreach box $::boxes {
    set name [lindex $box 0]
    set length [overlap $x0 $y0 $x1 $y1 [lrange $box 1 end]]
    if {$length <= 0} continue
    if {[string match over_* $name]} {
      foreach pin_box $pin_boxes {
        if {[lindex $pin_box 0] eq [string range $name 5 end]} {
          set pin [overlap $x0 $y0 $x1 $y1 [lrange $pin_box 1 end]]
          set length [expr {$length - $pin}]
          dict incr lengths pin_access $pin
        }
      }
    }
    dict incr lengths $name $length
    set rest [expr {$rest - [overlap $x0 $y0 $x1 $y1 [lrange $box 1 end]]}]
  }
  if {$rest > 0} {
    dict incr lengths margin $rest
  }
  return $lengths
}

# Pins of a net on the partitions, as boxes
proc partition_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$inst isBlock] && [$inst getName] in $::partition_names} {
      set box [$term getBBox]
      lappend pins [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $pins
}

# ROUTED WIRES
# The router writes each wire as paths of points: a segment runs from the last point to its own, and a via
# changes the layer at the last point.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc net_wires {net} {
  set segments {}
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $segments $vias]
  }
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    set point [$::wire_path cget -point]
    set x [$point getX]
    set y [$point getY]
    set level [[$::wire_path cget -layer] getRoutingLevel]
    lappend vias [list $level $x $y $level $x $y]
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      set point [$::path_shape cget -point]
      set next_x [$point getX]
      set next_y [$point getY]
      set next_level [[$::path_shape cget -layer] getRoutingLevel]
      if {[$shape isVia]} {
        lappend vias [list $level $x $y $next_level $x $y]
      } elseif {[$shape isSegment] && ($next_x != $x || $next_y != $y)} {
        lappend segments [list $next_level [expr {min($x, $next_x)}] [expr {min($y, $next_y)}] \
          [expr {max($x, $next_x)}] [expr {max($y, $next_y)}]]
      }
      set x $next_x
      set y $next_y
      set level $next_level
    }
  }
  return [list $segments $vias]
}

# The wire of a net as a graph: nodes are points on a layer, edges are segments and vias. A segment is split
# where another piece of the net ends on it.
proc net_graph {net} {
  set name [$net getName]
  if {[dict exists $::graphs $name]} {
    return [dict get $::graphs $name]
  }
  lassign [net_wires $net] segments vias
  set nodes [dict create]
  foreach segment $segments {
    lassign $segment level x0 y0 x1 y1
    dict set nodes "$level $x0 $y0" 1
    dict set nodes "$level $x1 $y1" 1
  }
  foreach via $vias {
    lassign $via level0 x y level1
    dict set nodes "$level0 $x $y" 1
    dict set nodes "$level1 $x $y" 1
  }
  set on_level [dict create]
  foreach node [dict keys $nodes] {
    dict lappend on_level [lindex $node 0] $node
  }
  set pins [partition_pins $net]
  set edges {}
  set adjacent [dict create]
  foreach segment $segments {
    lassign $segment level x0 y0 x1 y1
    set stops [list [list $x0 $y0] [list $x1 $y1]]
    foreach node [dict get $on_level $level] {
      lassign $node - x y
      if {($y0 == $y1 && $y == $y0 && $x > $x0 && $x < $x1) || ($x0 == $x1 && $x == $x0 && $y > $y0 && $y < $y1)} {
        lappend stops [list $x $y]
      }
    }
    set stops [lsort -integer -index [expr {$y0 == $y1 ? 0 : 1}] [lsort -unique $stops]]
    for {set i 1} {$i < [llength $stops]} {incr i} {
      lassign [lindex $stops [expr {$i - 1}]] ax ay
      lassign [lindex $stops $i] bx by
      set id [llength $edges]
      lappend edges [list $level [expr {($bx - $ax) + ($by - $ay)}] [region_lengths $ax $ay $bx $by $pins]]
      dict lappend adjacent "$level $ax $ay" [list "$level $bx $by" $id]
      dict lappend adjacent "$level $bx $by" [list "$level $ax $ay" $id]
    }
  }
  foreach via $vias {
    lassign $via level0 x y level1
    if {$level0 == $level1} continue
    dict lappend adjacent "$level0 $x $y" [list "$level1 $x $y" -1]
    dict lappend adjacent "$level1 $x $y" [list "$level0 $x $y" -1]
  }
  set graph [dict create nodes [dict keys $nodes] edges $edges adjacent $adjacent]
  dict set ::graphs $name $graph
  return $graph
}
set graphs [dict create]

# Nodes at a pin: those inside its box on the lowest layer there, else the nearest one
proc terminal_nodes {graph term} {
  set box [$term getBBox]
  set inside {}
  set nearest ""
  set nearest_distance ""
  foreach node [dict get $graph nodes] {
    lassign $node level x y
    set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$distance == 0} {
      lappend inside $node
    } elseif {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $node
      set nearest_distance $distance
    }
  }
  if {[llength $inside]} {
    set lowest [tcl::mathfunc::min {*}[lmap node $inside {lindex $node 0}]]
    return [lsearch -all -inline -index 0 -integer $inside $lowest]
  }
  if {$nearest ne ""} {
    incr ::loose_terminals
    return [list $nearest]
  }
  return {}
}
set loose_terminals 0

# Shortest wire from the net's driver, cached per net
proc driver_tree {net driver} {
  set name [$net getName]
  if {[dict exists $::trees $name]} {
    return [dict get $::trees $name]
  }
  set graph [net_graph $net]
  set edges [dict get $graph edges]
  set adjacent [dict get $graph adjacent]
  set distance [dict create]
  set previous [dict create]
  set open [dict create]
  foreach node [terminal_nodes $graph $driver] {
    dict set distance $node 0
    dict set open $node 0
  }
  while {[dict size $open]} {
    set best ""
    dict for {node value} $open {
      if {$best eq "" || $value < $best_value} {
        set best $node
        set best_value $value
      }
    }
    dict unset open $best
    if {![dict exists $adjacent $best]} continue
    foreach link [dict get $adjacent $best] {
      lassign $link next id
      set length [expr {$id < 0 ? 0 : [lindex $edges $id 1]}]
      set candidate [expr {$best_value + $length}]
      if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
        dict set distance $next $candidate
        dict set previous $next [list $best $id]
        dict set open $next $candidate
      }
    }
  }
  set tree [dict create graph $graph distance $distance previous $previous]
  dict set ::trees $name $tree
  return $tree
}
set trees [dict create]

# Edges of the wire from the driver to one load, as net-qualified ids, and its length
proc hop {net driver load} {
  set tree [driver_tree $net $driver]
  set distance [dict get $tree distance]
  set previous [dict get $tree previous]
  set end ""
  foreach node [terminal_nodes [dict get $tree graph] $load] {
    if {[dict exists $distance $node] && ($end eq "" || [dict get $distance $node] < [dict get $distance $end])} {
      set end $node
    }
  }
  if {$end eq ""} {
    incr ::unrouted_hops
    return [list 0 {}]
  }
  set ids {}
  set node $end
  while {[dict exists $previous $node]} {
    lassign [dict get $previous $node] node id
    if {$id >= 0} {
      lappend ids "[$net getName] $id"
    }
  }
  return [list [dict get $distance $end] $ids]
}
set unrouted_hops 0

proc edge {id} {
  lassign $id name index
  return [lindex [dict get $::graphs $name edges] $index]
}

# CELLS
# Buffers and inverters of the platform are the repeaters. A cell with a clock pin is a register.
set repeater_pattern {^(BUF|INV|HB)}
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$inst isBlock]} {
    return block
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return [expr {[regexp {^u_\w*_station\w*\.} [plain_name $inst]] ? "station" : "register"}]
  }
  if {[regexp $::repeater_pattern [$master getName]]} {
    return repeater
  }
  return logic
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return $term
    }
  }
  return ""
}

proc is_port {term} {
  return [string match *dbBTerm* $term]
}

proc far_end {term} {
  if {[is_port $term]} {
    return "port [$term getName]"
  }
  set inst [$term getInst]
  set kind [cell_kind $inst]
  if {$kind eq "block"} {
    return "partition [$inst getName]"
  }
  if {$kind eq "logic"} {
    return "logic [plain_name $inst]"
  }
  return [lindex [split [plain_name $inst] .] 0]
}

# TRACING
# A branch is a list of hops {net driver load side}, side being pin (between the partition pin and the
# station) or far (beyond the station), with the cells it passes.
proc new_branch {} {
  return [dict create hops {} repeaters {} logic {} stations {} end ""]
}

# Inputs are followed back from the partition pin through repeaters and stations to the first other cell or
# port. A gate's other inputs belong to other signals, so the walk stops at any gate.
proc trace_input {term} {
  set branch [new_branch]
  set side pin
  set net [$term getNet]
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      dict set branch end undriven
      return [list $branch]
    }
    dict lappend branch hops [list $net $driver $term $side]
    if {[is_port $driver]} {
      dict set branch end [far_end $driver]
      return [list $branch]
    }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind eq "repeater"} {
      dict lappend branch repeaters $inst
    } elseif {$kind eq "station"} {
      dict lappend branch stations [lindex [split [plain_name $inst] .] 0]
      set side far
    } else {
      dict set branch end [far_end $driver]
      return [list $branch]
    }
    set term [lindex [lmap input [$inst getITerms] {
      expr {[$input isInputSignal] && [[$input getMTerm] getName] in {A D} ? $input : [continue]}
    }] 0]
    if {$term eq "" || [$term getNet] eq "NULL"} {
      dict set branch end "open [plain_name $inst]"
      return [list $branch]
    }
    set net [$term getNet]
  }
  fail "[plain_name [$term getInst]]: more than 64 cells in a row"
}

# Outputs are followed forward through repeaters, stations and the status gating to registers, ports and
# partition pins. Loads on scan, enable and reset pins are not the bus and end their branch unkept.
set gate_limit 4
proc trace_output {net driver branch side gates} {
  set kept {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      set next $branch
      dict lappend next hops [list $net $driver $term $side]
      dict set next end [far_end $term]
      lappend kept $next
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    set kind [cell_kind $inst]
    set next $branch
    dict lappend next hops [list $net $driver $term $side]
    if {$kind eq "block"} {
      dict set next end [far_end $term]
      lappend kept $next
      continue
    }
    if {$kind in {station register} && $pin ne "D"} continue
    if {$kind eq "register"} {
      dict set next end [far_end $term]
      lappend kept $next
      continue
    }
    if {[llength [dict get $next hops]] > 64} {
      fail "[plain_name $inst]: more than 64 cells in a row"
    }
    set next_side $side
    set next_gates $gates
    if {$kind eq "station"} {
      dict lappend next stations [lindex [split [plain_name $inst] .] 0]
      set next_side far
    } elseif {$kind eq "repeater"} {
      dict lappend next repeaters $inst
    } else {
      if {[incr next_gates] > $::gate_limit} {
        dict set next end "logic [plain_name $inst]"
        lappend kept $next
        continue
      }
      dict lappend next logic $inst
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend kept {*}[trace_output [$output getNet] $output $next $next_side $next_gates]
      }
    }
  }
  return $kept
}

# BUSES
# Every partition pin of a planned port group is traced. Its bus is the family and the partition's number.
set rows [dict create]
set bits_of [dict create]
set buses_of_net [dict create]
set unplanned {}
foreach name $partition_names {
  set inst [$block findInst $name]
  set index [string range $name end end]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    set pin [[$term getMTerm] getName]
    set group [regsub {\[.*$} $pin ""]
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    if {![dict exists $family_of $group]} {
      lappend unplanned $name/$pin
      continue
    }
    set bus [dict get $family_of $group]$index
    set direction [expr {[[$term getMTerm] getIoType] eq "OUTPUT" ? "out" : "in"}]
    dict set rows $bus partition $name
    dict set rows $bus direction $direction
    if {$net eq "NULL"} {
      dict lappend bits_of $bus [list $pin {}]
      continue
    }
    if {$direction eq "in"} {
      set branches [trace_input $term]
    } else {
      set branches [trace_output $net $term [new_branch] pin 0]
    }
    dict lappend bits_of $bus [list $pin $branches]
    foreach branch $branches {
      foreach step [dict get $branch hops] {
        dict set buses_of_net [[lindex $step 0] getName] $bus 1
      }
    }
  }
}

# FIGURES PER BIT AND BUS
proc micron {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0}]
}

set level_names [lmap level [lsort -integer [dict keys $levels]] {dict get $levels $level}]
set bus_file [open $out_dir/bus_routes.csv w]
puts $bus_file [join [concat bus partition direction pins traced open route_mean_um route_max_um pin_side_max_um \
  far_side_mean_um far_side_max_um wire_um [lmap name $level_names {string cat $name _um}] \
  [lmap name $region_names {string cat $name _um}] repeaters repeaters_per_bit_mean repeaters_per_bit_max \
  [lmap name $region_names {string cat repeaters_ $name}] logic stations far_ends feedthroughs] ,]
set bit_file [open $out_dir/bus_route_bits.csv w]
puts $bit_file "bus,partition,pin,route_um,pin_side_um,far_side_um,repeaters,stations,over_partition_um,layers,regions,far_end"
foreach bus [lsort -dictionary [dict keys $rows]] {
  set row [dict get $rows $bus]
  set partition [dict get $row partition]
  set routes {}
  set pin_sides {}
  set far_sides {}
  set repeater_counts {}
  set level_lengths [dict create]
  set region_lengths [dict create]
  set repeaters [dict create]
  set logic [dict create]
  set stations [dict create]
  set ends [dict create]
  set open {}
  set feedthroughs 0
  foreach bit [dict get $bits_of $bus] {
    lassign $bit pin branches
    set kept [lmap branch $branches {
      expr {[dict get $branch end] in {"" undriven} || [string match "open *" [dict get $branch end]] ? [continue] : $branch}
    }]
    if {![llength $kept]} {
      lappend open $pin
      continue
    }
    set bit_edges [dict create]
    set bit_route 0
    set bit_pin 0
    set bit_far 0
    set bit_repeaters 0
    set bit_stations {}
    set bit_ends {}
    foreach branch $kept {
      set lengths [dict create pin 0 far 0]
      foreach step [dict get $branch hops] {
        lassign $step net driver load side
        lassign [hop $net $driver $load] length ids
        dict incr lengths $side $length
        foreach id $ids {
          dict set bit_edges $id 1
        }
      }
      set bit_route [expr {max($bit_route, [dict get $lengths pin] + [dict get $lengths far])}]
      set bit_pin [expr {max($bit_pin, [dict get $lengths pin])}]
      set bit_far [expr {max($bit_far, [dict get $lengths far])}]
      set bit_repeaters [expr {max($bit_repeaters, [llength [dict get $branch repeaters]])}]
      foreach inst [dict get $branch repeaters] {
        dict set repeaters [$inst getName] $inst
      }
      foreach inst [dict get $branch logic] {
        dict set logic [$inst getName] 1
      }
      foreach station [dict get $branch stations] {
        dict set stations $station 1
        lappend bit_stations $station
      }
      set end [dict get $branch end]
      if {[string match "partition *" $end]} {
        incr feedthroughs
      }
      set kind [expr {[string match "logic *" $end] ? "logic" : [string match "port *" $end] ? "port" : $end}]
      dict incr ends $kind
      lappend bit_ends $end
    }
    set bit_levels [dict create]
    set bit_regions [dict create]
    set bit_over 0
    foreach id [dict keys $bit_edges] {
      lassign [edge $id] level length regions
      dict incr bit_levels [dict get $levels $level] $length
      dict for {region value} $regions {
        dict incr region_lengths $region $value
        dict incr bit_regions $region $value
        if {[string match over_* $region]} {
          incr bit_over $value
        }
      }
    }
    dict for {name value} $bit_levels {
      dict incr level_lengths $name $value
    }
    lappend routes $bit_route
    lappend pin_sides $bit_pin
    lappend far_sides $bit_far
    lappend repeater_counts $bit_repeaters
    set layer_text [join [lmap name $level_names {
      expr {[dict exists $bit_levels $name] ? "$name:[micron [dict get $bit_levels $name]]" : [continue]}
    }] " "]
    puts $bit_file [join [list $bus $partition $pin [micron $bit_route] [micron $bit_pin] [micron $bit_far] \
      $bit_repeaters [join [lsort -unique $bit_stations] " "] [micron $bit_over] $layer_text \
      [join [lmap name $region_names {
        expr {[dict exists $bit_regions $name] && [micron [dict get $bit_regions $name]] ne "0.0" ?
          "$name:[micron [dict get $bit_regions $name]]" : [continue]}
      }] " "] [join [lsort -unique $bit_ends] " "]] ,]
  }

  set repeater_regions [dict create]
  foreach inst [dict values $repeaters] {
    set box [$inst getBBox]
    dict incr repeater_regions [region_of_point [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set wire [tcl::mathop::+ 0 {*}[dict values $level_lengths]]
  set traced [llength $routes]
  set fields [list $bus $partition [dict get $row direction] [llength [dict get $bits_of $bus]] $traced \
    [expr {[llength $open] ? [join $open " "] : "-"}] \
    [micron [mean $routes]] [micron [tcl::mathfunc::max 0 {*}$routes]] [micron [tcl::mathfunc::max 0 {*}$pin_sides]] \
    [micron [mean $far_sides]] [micron [tcl::mathfunc::max 0 {*}$far_sides]] [micron $wire]]
  foreach name $level_names {
    lappend fields [micron [expr {[dict exists $level_lengths $name] ? [dict get $level_lengths $name] : 0}]]
  }
  foreach name $region_names {
    lappend fields [micron [expr {[dict exists $region_lengths $name] ? [dict get $region_lengths $name] : 0}]]
  }
  lappend fields [dict size $repeaters] [format %.2f [mean $repeater_counts]] [tcl::mathfunc::max 0 {*}$repeater_counts]
  foreach name $region_names {
    lappend fields [expr {[dict exists $repeater_regions $name] ? [dict get $repeater_regions $name] : 0}]
  }
  lappend fields [dict size $logic] [expr {[dict size $stations] ? [join [lsort [dict keys $stations]] " "] : "none"}] \
    [join [lmap {kind count} $ends {string cat $kind : $count}] " "] $feedthroughs
  puts $bus_file [join $fields ,]
}
close $bus_file
close $bit_file

# NETS OF THE BUSES
# Whole nets, so a net that serves two buses shows its wire once
set table [open $out_dir/bus_route_nets.csv w]
puts $table [join [concat net buses loads wire_um [lmap name $level_names {string cat $name _um}]] ,]
foreach name [lsort -dictionary [dict keys $buses_of_net]] {
  set net [$block findNet $name]
  set lengths [dict create]
  foreach segment [lindex [net_wires $net] 0] {
    lassign $segment level x0 y0 x1 y1
    dict incr lengths [dict get $levels $level] [expr {($x1 - $x0) + ($y1 - $y0)}]
  }
  set loads [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? 1 : [continue]}}]]
  puts $table [join [concat $name [list [join [lsort -dictionary [dict keys [dict get $buses_of_net $name]]] " "]] $loads \
    [micron [tcl::mathop::+ 0 {*}[dict values $lengths]]] [lmap level $level_names {
      micron [expr {[dict exists $lengths $level] ? [dict get $lengths $level] : 0}]
    }]] ,]
}
close $table

# WIRE OVER THE PARTITIONS
# Every routed signal net of the top, bus or not, by partition and layer, without the access to its own pins
set table [open $out_dir/bus_over_partitions.csv w]
puts $table "net,partition,layer,length_um,buses,driver,loads"
set over_nets 0
set leg_east [tcl::mathfunc::max {*}[lmap box [lrange $boxes 0 3] {lindex $box 3}]]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set pins [partition_pins $net]
  set over [dict create]
  foreach segment [lindex [net_wires $net] 0] {
    lassign $segment level x0 y0 x1 y1
    if {$x0 >= $leg_east} continue
    dict for {region length} [region_lengths $x0 $y0 $x1 $y1 $pins] {
      if {[string match over_* $region] && $length > 0} {
        dict incr over "[string range $region 5 end] [dict get $levels $level]" $length
      }
    }
  }
  if {![dict size $over]} continue
  incr over_nets
  set name [$net getName]
  set buses [expr {[dict exists $buses_of_net $name] ? [join [lsort [dict keys [dict get $buses_of_net $name]]] " "] : "-"}]
  set driver [driver_of $net]
  set driver_name [expr {$driver eq "" ? "-" : [is_port $driver] ? "port [$driver getName]" :
    "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"}]
  set loads [lmap term [$net getITerms] {
    expr {[$term isInputSignal] ? "[plain_name [$term getInst]]/[[$term getMTerm] getName]" : [continue]}
  }]
  dict for {key length} $over {
    lassign $key partition layer
    puts $table [join [list $name $partition $layer [format %.3f [expr {$length / double($dbu)}]] $buses $driver_name \
      [join $loads " "]] ,]
  }
}
close $table

set table [open $out_dir/bus_routes_facts.csv w]
puts $table "key,value"
foreach {key value} [list def $def_file partition_lef $part_lef plan $plan_file layers $level_names buses [dict size $rows] \
  over_partition_nets $over_nets loose_terminals $loose_terminals unrouted_hops $unrouted_hops \
  unplanned_pins [expr {[llength $unplanned] ? [join $unplanned " "] : "-"}]] {
  puts $table "$key,$value"
}
close $table
puts "bus routes of [dict size $rows] buses written to $out_dir/bus_routes.csv, $over_nets nets over the partitions"
puts "pins in no bus: [expr {[llength $unplanned] ? [join $unplanned " "] : "none"}]"
puts "terminals off the wire: $loose_terminals, hops without wire: $unrouted_hops"
