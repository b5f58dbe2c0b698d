# SCAN CHAINS
# Flops are stitched by location after a first placement. Within each clock domain they are cut into
# vertical stripes of equal count, one chain a stripe; each chain climbs the west half of its stripe and comes
# back down the east half, so that both of its ends lie near the south edge, where the scan ports are. The
# first flop takes scan_in[n] and the last one drives scan_out[n], which the RTL ties low until now. ASAP7
# scan flops have only QN, so each chain inverts at every stage.
set block [ord::get_db_block]

proc sorted_by {instances axis {order -increasing}} {
  set keyed {}
  foreach inst $instances {
    lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer $order -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc stripe_chains {instances count} {
  set by_x [sorted_by $instances 0]
  set total [llength $by_x]
  set chains {}
  for {set part 0} {$part < $count} {incr part} {
    set stripe [lrange $by_x [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [sorted_by [lrange $stripe 0 [expr {$half - 1}]] 1 -increasing]
    set down [sorted_by [lrange $stripe $half end] 1 -decreasing]
    lappend chains [concat $up $down]
  }
  return $chains
}

# A synchronizer's first stage never ends a chain, so that no capture lands on a metastable stage.
proc is_first_sync_stage {inst} {
  return [regexp {\.meta(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
}

proc connect_port {block port_name iterm} {
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  $iterm connect $net
}

proc drive_port {block port_name iterm} {
  set port [$block findBTerm $port_name]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      foreach pin [$old_net getITerms] {
        if {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$pin getInst]
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${port_name}_chain]
    $iterm connect $net
  }
  $port connect $net
}

# DOMAINS
# Each chain stays within one clock domain; chains are shared out by flop count, at least one a domain.
set domains {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set members {}
  foreach reg [all_registers -clock $clock_name -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $reg]]
    if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] > 0} {
    lappend domains [list $clock_name $members]
  }
}

set total_flops 0
foreach domain $domains {
  incr total_flops [llength [lindex $domain 1]]
}
set spare [expr {$scan_chains - [llength $domains]}]
set shares {}
foreach domain $domains {
  lappend shares [expr {1 + int(floor($spare * [llength [lindex $domain 1]] / double($total_flops)))}]
}
while {[tcl::mathop::+ {*}$shares] < $scan_chains} {
  set largest 0
  for {set i 1} {$i < [llength $domains]} {incr i} {
    if {[llength [lindex $domains $i 1]] / double([lindex $shares $i]) >
        [llength [lindex $domains $largest 1]] / double([lindex $shares $largest])} {
      set largest $i
    }
  }
  lset shares $largest [expr {[lindex $shares $largest] + 1}]
}

# STITCH
set report [open $::env(FLOW_OUT)/scan_chains.txt w]
set chain_base $scan_chain_offset
set chain 0
foreach domain $domains share $shares {
  lassign $domain clock_name members
  foreach links [stripe_chains $members $share] {
    for {set i [expr {[llength $links] - 1}]} {$i >= 0} {incr i -1} {
      if {![is_first_sync_stage [lindex $links $i]]} {
        set links [concat [lreplace $links $i $i] [list [lindex $links $i]]]
        break
      }
    }
    set index [expr {$chain_base + $chain}]
    connect_port $block scan_in\[$index\] [[lindex $links 0] findITerm SI]
    for {set i 1} {$i < [llength $links]} {incr i} {
      set previous [[lindex $links [expr {$i - 1}]] findITerm QN]
      set net [$previous getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[lindex $links [expr {$i - 1}]] getName]_scan"]
        $previous connect $net
      }
      [[lindex $links $i] findITerm SI] connect $net
    }
    drive_port $block scan_out\[$index\] [[lindex $links end] findITerm QN]
    puts $report "chain $index clock $clock_name length [llength $links] first [[lindex $links 0] getName] last [[lindex $links end] getName]"
    incr chain
  }
}
close $report
puts "scan chains: $chain stitched over $total_flops flops"
