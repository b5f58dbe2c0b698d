set level $::env(BUDGET_LEVEL)
set top_dir [expr {[info exists ::env(BUDGET_TOP_DIR)] ? $::env(BUDGET_TOP_DIR) : "build/fpd_top/place"}]
set part_dir [expr {[info exists ::env(BUDGET_PART_DIR)] ? $::env(BUDGET_PART_DIR) : "build/fpd_part/place"}]
set out_dir [expr {[info exists ::env(BUDGET_OUT)] ? $::env(BUDGET_OUT) : "build/budgets"}]
set spec_file [expr {[info exists ::env(BUDGET_SPEC)] ? $::env(BUDGET_SPEC) : "signoff/fpd_part.toml"}]
set platform_dir $::env(PLATFORM_DIR)
set instances {u_part0 u_part1 u_part2 u_part3}
set input_groups {tone_valid tone_data tone_tag occ_cmd occ_param rst_core_n}
set output_groups {ret_valid ret_data sts_busy sts_error}
# Room for the clock tree and the routing that the placed contexts do not have yet
set margin_pct 10

proc fail {message} {
  puts "BUDGETS FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

# Worst path of one edge to or through a pin, empty when none is timed
proc worst_path {way edge pin} {
  return [lindex [find_timing_paths -path_delay max -${edge}_${way} $pin -group_path_count 1] 0]
}

proc point_arrival {path pin} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      return [get_property $point arrival]
    }
  }
  fail "no point at [get_full_name $pin] on its own path"
}

# LIBRARIES AND VIEWS
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
set sram_libs [list $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram_256x64.lib]
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram_256x64.lef
if {[llength $cell_libs] != 15} {
  fail "the slow corner has [llength $cell_libs] of 15 cell libraries in $platform_dir"
}
foreach path [concat $sram_libs $lefs] {
  need_file $path
}
file mkdir $out_dir
set_thread_count 4

# PARTITION SESSION
# The partition's own placed paths, with the port delays set to zero, give the share of the period that each
# port group needs inside it: pin to register with setup and uncertainty for inputs, clock to pin for outputs.
if {$level eq "fpd_part"} {
  need_file $part_dir/fpd_part.def
  foreach lib [concat $cell_libs $sram_libs] {
    read_liberty $lib
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $part_dir/fpd_part.def
  read_sdc [need_file constraints/fpd_part.func.sdc]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set period [get_property [get_clocks clk_core] period]

  set channel [open $out_dir/partition.tsv w]
  puts $channel "group\tdirection\tpartition_ps"
  foreach group $input_groups {
    set ports [get_ports -quiet $group]
    if {![llength $ports]} {
      fail "fpd_part has no port $group"
    }
    set_input_delay -clock clk_core -max 0 $ports
    set path [lindex [find_timing_paths -path_delay max -from $ports -group_path_count 1] 0]
    if {$path eq ""} {
      fail "no timed path from $group in fpd_part"
    }
    puts $channel [format "%s\tin\t%.1f" $group [expr {$period - [get_property $path slack]}]]
  }
  foreach group $output_groups {
    set ports [get_ports -quiet $group]
    if {![llength $ports]} {
      fail "fpd_part has no port $group"
    }
    set_output_delay -clock clk_core -max 0 $ports
    set path [lindex [find_timing_paths -path_delay max -to $ports -group_path_count 1] 0]
    if {$path eq ""} {
      fail "no timed path to $group in fpd_part"
    }
    set last [lindex [get_property $path points] end]
    puts $channel [format "%s\tout\t%.1f" $group [get_property $last arrival]]
  }
  close $channel
  puts "partition shares written to $out_dir/partition.tsv"
  exit 0
}

# PORT BUDGETS SPECIFIED
# The first [[timing.port]] entry of the functional mode that names a group and gives its key binds, as in
# the sign-off. Only the max of each budget is read.
set entries {}
set entry {}
set in_port_table 0
foreach line [split [read [open [need_file $spec_file] r]] \n] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {[string match {\[*} $line]} {
    if {$in_port_table} {
      lappend entries $entry
    }
    set in_port_table [expr {$line eq {[[timing.port]]}}]
    set entry [dict create name * modes *]
    continue
  }
  if {$in_port_table && [regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
    dict set entry $key [string map {\[ "" \] "" , " " \" ""} $value]
  }
}
if {$in_port_table} {
  lappend entries $entry
}

proc specified {entries group key} {
  foreach entry $entries {
    if {![dict exists $entry $key]} continue
    set mode_found [expr {"func" in [dict get $entry modes] || "*" in [dict get $entry modes]}]
    set name_found 0
    foreach pattern [dict get $entry name] {
      if {[string match [string map {\[ \\\[ \] \\\]} $pattern] $group]} {
        set name_found 1
      }
    }
    if {$mode_found && $name_found} {
      return [expr {1000.0 * [lindex [dict get $entry $key] 1]}]
    }
  }
  return ""
}

# PARTITION SHARES
set shares {}
set channel [open [need_file $out_dir/partition.tsv] r]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] group direction share
  dict set shares $group $share
}
close $channel

# TOP SESSION
# The partitions are timed by their slow view, with ideal clocks as placed, so every time counts from the
# clock edge at the registers.
foreach lib [concat $cell_libs $sram_libs [list [need_file $part_dir/fpd_part_ss.lib]]] {
  read_liberty $lib
}
foreach lef [concat $lefs [list [need_file $part_dir/fpd_part.lef]]] {
  read_lef $lef
}
read_def [need_file $top_dir/fpd_top.def]
read_sdc [need_file constraints/fpd_top.func.sdc]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set period [get_property [get_clocks clk_core] period]

# CONTEXTS
# An input's figure is its latest arrival at the partition pin. An output's is the period less the earliest
# required time at the pin, so it holds the wire, the capturing register's setup and the uncertainty.
# A pin without a path is open only where the partition's view has no check on it or the top loads nothing
# on it, and every other pin without a path fails.
set figures {}
set open_pins [open $out_dir/open_pins.tsv w]
puts $open_pins "pin\treason"
foreach group [concat $input_groups $output_groups] {
  set way [expr {$group in $input_groups ? "to" : "through"}]
  foreach instance $instances {
    set pins [get_pins -quiet $instance/$group]
    if {![llength $pins]} {
      fail "$instance has no pin $group"
    }
    set worst ""
    foreach pin $pins {
      set timed 0
      foreach edge {rise fall} {
        set path [worst_path $way $edge $pin]
        if {$path eq ""} continue
        set timed 1
        set arrival [point_arrival $path $pin]
        set figure [expr {$way eq "to" ? $arrival : $period - ($arrival + [get_property $path slack])}]
        if {$worst eq "" || $figure > $worst} {
          set worst $figure
        }
      }
      if {$timed} continue
      set name [get_full_name $pin]
      if {$way eq "to" && ![llength [get_timing_edges -from [get_pins $instance/clk_core] -to $pin]]} {
        puts $open_pins "$name\tno check in the partition view"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      if {$way eq "through" && !$loads} {
        puts $open_pins "$name\tno load at the top"
        continue
      }
      fail "no timed path [expr {$way eq "to" ? "to" : "from"}] $name"
    }
    if {$worst ne ""} {
      dict set figures $group $instance $worst
    }
  }
}
close $open_pins

# TABLES AND CHECK
# Open contexts show as a dash. A group must be timed in at least one context.
set margin [expr {$period * $margin_pct / 100.0}]
set failures {}
set contexts [open $out_dir/contexts.tsv w]
puts $contexts [join [concat group direction $instances worst_ps] \t]
set budgets [open $out_dir/budgets.tsv w]
puts $budgets [join {group direction worst_ps margin_ps derived_ps specified_ps partition_ps total_ps period_ps verdict} \t]
foreach group [concat $input_groups $output_groups] {
  set direction [expr {$group in $input_groups ? "in" : "out"}]
  if {![dict exists $figures $group]} {
    fail "$group is timed in no context"
  }
  set worst [tcl::mathfunc::max {*}[dict values [dict get $figures $group]]]
  set values [lmap instance $instances {
    expr {[dict exists $figures $group $instance] ? [format %.1f [dict get $figures $group $instance]] : "-"}
  }]
  puts $contexts [join [concat $group $direction $values [format %.1f $worst]] \t]

  set derived [expr {5 * int(ceil(($worst + $margin) / 5.0 - 1e-9))}]
  set specified [specified $entries $group ${direction}put_ns]
  if {$specified eq ""} {
    fail "$spec_file gives no ${direction}put_ns for $group in mode func"
  }
  if {![dict exists $shares $group]} {
    fail "$out_dir/partition.tsv has no row for $group"
  }
  set share [dict get $shares $group]
  set total [expr {$specified + $share}]
  set faults {}
  if {$worst > $specified} {
    lappend faults "context over budget"
  }
  if {$total > $period} {
    lappend faults "partition over its share"
  }
  set verdict [expr {[llength $faults] ? [join $faults " and "] : "pass"}]
  if {[llength $faults]} {
    lappend failures "$group $verdict"
  }
  puts $budgets [join [list $group $direction [format %.1f $worst] [format %.1f $margin] $derived [format %.0f $specified] \
    [format %.1f $share] [format %.1f $total] [format %.0f $period] $verdict] \t]
}
close $contexts
close $budgets

puts [read [open $out_dir/contexts.tsv r]]
puts [read [open $out_dir/budgets.tsv r]]
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "BUDGETS PASS: every group fits its budget in all four contexts, and the partition fits the rest of the period"
