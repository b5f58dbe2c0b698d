# SURPLUS HOLD CELLS
# Hold repair before the tree was final can leave more delay cells on a path than hold needs once the port
# groups are balanced. Where such a path misses the setup aim at the slow corner, one of its hold cells is
# taken out if the worst hold path through that cell keeps the floor at the fast corner without the cell's
# own delay. The loads move to the cell's input net, whose wires are destroyed so that the reroute wires it.
#
# PORT REFERENCE AT EACH CORNER
# An input port's delay counts from a reference register chosen as the SDC is read. With both corners loaded,
# that is the register whose arrival lies nearest the mean at the two corners together; sign-off times one
# corner a session and takes the register nearest that corner's own mean. On the layouts of release 1.0 the
# two choices were 9.1 ps apart at the slow corner (rpt_tdata[2] against rpt_tdata[33]), which was the whole
# gap between this stage's setup figure on rpt_tready and sign-off's. Slacks of paths from input ports are
# therefore moved by the difference between the session's reference and the register nearest each corner's
# own mean, taken on the current wires when the trim runs.

# {port reference_pin} of every input delay that names a reference pin, from the session's own constraints.
proc port_reference_pins {} {
  set file $::env(FLOW_OUT)/port_reference.sdc
  write_sdc -no_timestamp $file
  set channel [open $file r]
  set references {}
  foreach line [split [read $channel] \n] {
    if {![string match set_input_delay* $line] || ![string match *-reference_pin* $line]} {
      continue
    }
    if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} $line -> pin ports]} {
      error "input delay line not understood: $line"
    }
    foreach port $ports {
      dict set references $port $pin
    }
  }
  close $channel
  if {[dict size $references] == 0} {
    error "no input delay with a reference pin in the session's constraints"
  }
  return $references
}

# Early and late arrival of the clock's rising edge at a pin, in the session's time unit.
proc clock_arrivals {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin] at the $scene corner"
  }
  return [list $early $late]
}

# The register clock pin nearest the clock's mean arrival at one corner, by the midpoint of early and late
# arrival, over the rising-edge registers that are no macro and drive no clock; ties go to the first name.
proc corner_reference {clock scene} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set drives_clock 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register of $clock has an arrival at the $scene corner"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set ranked [lmap entry $arrivals {list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0]}]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts [format "mean arrival of %s at the %s corner: %.1f over %d registers, nearest %s by %.1f" $clock $scene \
    $mean [llength $arrivals] [lindex $nearest 1] [lindex $nearest 0]]
  return [lindex $nearest 1]
}

# {port {setup shift} {hold shift}}: what to subtract from a setup slack at the slow corner, and add to a hold
# slack at the fast corner, of a path from the port, to read it against each corner's own reference.
proc port_reference_shifts {} {
  set shifts {}
  set nearest {}
  dict for {port pin_name} [port_reference_pins] {
    set pin [get_pins $pin_name]
    set clock ""
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\((\S+) \^\) r } $text -> clock]} {
      error "no rising clock arrival at the reference pin $pin_name"
    }
    foreach scene {slow fast} {
      if {![dict exists $nearest $clock $scene]} {
        set reference [corner_reference $clock $scene]
        dict set nearest $clock $scene [get_pins $reference]
        puts "port reference of $clock at the $scene corner: $reference"
      }
    }
    set setup_shift [expr {[lindex [clock_arrivals [dict get $nearest $clock slow] $clock slow] 1]
      - [lindex [clock_arrivals $pin $clock slow] 1]}]
    set hold_shift [expr {[lindex [clock_arrivals [dict get $nearest $clock fast] $clock fast] 0]
      - [lindex [clock_arrivals $pin $clock fast] 0]}]
    dict set shifts $port [list $setup_shift $hold_shift]
  }
  set summary {}
  dict for {port shift} $shifts {
    dict set summary [lmap value $shift {format %.1f $value}] 1
  }
  puts "port reference shifts (setup at slow, hold at fast): [dict keys $summary]"
  return $shifts
}

# The slack of a path end moved to its start port's reference at the corner: setup at slow, hold at fast.
proc corner_slack {path_end shifts side} {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  if {[dict exists $shifts $start]} {
    lassign [dict get $shifts $start] setup_shift hold_shift
    set slack [expr {$side eq "max" ? $slack - $setup_shift : $slack + $hold_shift}]
  }
  return $slack
}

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

# The worst setup path to an endpoint at the slow corner, each path against its start's own reference.
proc worst_setup {target shifts} {
  set worst [list "" ""]
  foreach candidate [find_timing_paths -to $target -path_delay max -scenes slow -group_path_count 100 \
    -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set slack [corner_slack $candidate $shifts max]
    if {[lindex $worst 0] eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $candidate]
    }
  }
  return $worst
}

# The worst hold path through a pin at the fast corner, among paths from every start.
proc worst_hold {pin shifts} {
  set worst [list "" ""]
  foreach candidate [find_timing_paths -through $pin -path_delay min -scenes fast -group_path_count 100 \
    -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set slack [corner_slack $candidate $shifts min]
    if {[lindex $worst 0] eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $candidate]
    }
  }
  return $worst
}

# FASTER HOLD CELLS
# Where no hold cell on a path can go, one of them may take a buffer of less delay (a smaller drive or a
# lower threshold) that still keeps the hold floor. Each buffer is tried on the timing graph and the one
# that leaves the best setup is kept; the cell's nets lose their wires, so that the reroute wires them.
set ::hold_swap_masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R
  BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L}

proc swap_hold_cell {inst target shifts setup_slack hold_floor apply} {
  set name [$inst getName]
  set original [[$inst getMaster] getName]
  set best [list $setup_slack $original ""]
  foreach master $::hold_swap_masters {
    if {$master eq $original} {
      continue
    }
    replace_cell [get_cells $name] [get_lib_cells */$master]
    lassign [worst_hold [get_pins $name/Y] $shifts] hold_slack
    lassign [worst_setup $target $shifts] slack
    if {$hold_slack ne "" && $slack ne "" && $hold_slack >= $hold_floor && $slack > [lindex $best 0] + 1.0} {
      set best [list $slack $master $hold_slack]
    }
  }
  lassign $best slack master hold_slack
  if {$master eq $original || !$apply} {
    replace_cell [get_cells $name] [get_lib_cells */$original]
  } else {
    replace_cell [get_cells $name] [get_lib_cells */$master]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {$master eq $original} {
    return ""
  }
  return [format "%s from %s to %s: setup %.1f at slow, hold %.1f at fast" $name $original $master $slack $hold_slack]
}

# One change on the worst setup path to an endpoint that misses the aim: a hold cell taken out, or one made
# faster. Returns removed, swapped, met (the aim holds) or kept (nothing may change).
proc trim_step {endpoint target shifts setup_aim hold_floor apply taken_name} {
  upvar $taken_name taken
  set block [ord::get_db_block]
  lassign [worst_setup $target $shifts] setup_slack path_end
  if {$path_end eq "" || $setup_slack >= $setup_aim} {
    return met
  }
  set choice ""
  set seen {}
  set cells {}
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
    # A load kept from the repairs (an input buffer, a group buffer) can't be moved to another net.
    set held 0
    foreach term [$out_net getITerms] {
      if {[$term getInst] ne $inst && [[$term getInst] isDoNotTouch]} {
        set held 1
      }
    }
    if {$held} {
      continue
    }
    lassign [worst_hold $pin $shifts] hold_slack hold_path
    if {$hold_path eq ""} {
      continue
    }
    set arrivals [point_arrivals $hold_path]
    if {![dict exists $arrivals $cell_name/A] || ![dict exists $arrivals $pin_name]} {
      continue
    }
    set delay [expr {[dict get $arrivals $pin_name] - [dict get $arrivals $cell_name/A]}]
    if {$hold_slack - $delay >= $hold_floor} {
      set choice [list $inst $cell_name $hold_slack $delay]
      break
    }
    lappend cells $inst
    lappend seen [format "%s (hold %.1f less %.1f)" $cell_name $hold_slack $delay]
  }
  if {$choice ne ""} {
    lassign $choice inst cell_name hold_slack delay
    puts [format "hold cell %s off %s: setup %.1f at slow, hold %.1f at fast less %.1f" $cell_name $endpoint \
      $setup_slack $hold_slack $delay]
    dict set taken $cell_name 1
    if {$apply} {
      remove_hold_cell $inst
    }
    return removed
  }
  foreach inst $cells {
    set change [swap_hold_cell $inst $target $shifts $setup_slack $hold_floor $apply]
    if {$change ne ""} {
      dict set taken [$inst getName] 1
      puts "hold cell $change, for $endpoint"
      return swapped
    }
  }
  puts [format "kept %s: setup %.1f at slow, hold cells %s" $endpoint $setup_slack \
    [expr {[llength $seen] ? [join $seen {, }] : "none"}]]
  return kept
}

proc trim_hold_cells {setup_aim hold_floor {apply 1}} {
  set block [ord::get_db_block]
  set removed 0
  set swapped 0
  set kept 0
  set shifts [port_reference_shifts]
  set widest 0.0
  dict for {port shift} $shifts {
    set widest [expr {max($widest, [lindex $shift 0])}]
  }
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max [expr {$setup_aim + $widest}] \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }

  # Each endpoint is timed again, since a cell taken out for an earlier one can lie on its path.
  set taken {}
  foreach endpoint $endpoints {
    set target [get_pins -quiet $endpoint]
    if {$target eq ""} {
      set target [get_ports $endpoint]
    }
    # Up to three cells a path, each taken on the path as timed after the one before.
    for {set step 0} {$step < 3} {incr step} {
      set action [trim_step $endpoint $target $shifts $setup_aim $hold_floor $apply taken]
      if {$action eq "removed"} {
        incr removed
      } elseif {$action eq "swapped"} {
        incr swapped
      } else {
        if {$action eq "kept"} {
          incr kept
        }
        break
      }
    }
  }
  puts "surplus hold cells: $removed removed, $swapped swapped for faster ones, $kept paths under the setup aim without either"
  return [expr {$removed + $swapped}]
}
