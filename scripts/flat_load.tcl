set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set instances {u_part0 u_part1 u_part2 u_part3}
# A level whose SPEF is missing or belongs to another netlist leaves thousands of drivers without parasitics.
# Tie cells and unused macro outputs have no wire and stay below this.
set unannotated_limit 1000

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    fail "[expr {$path eq "" ? "a file name" : $path}] is missing"
  }
  return $path
}

proc write_file {name text} {
  set channel [open $::out_dir/$name w]
  puts -nonewline $channel $text
  close $channel
}

# Text of a report command, in a variable
proc report_text {args} {
  with_output_to_variable text $args
  return $text
}

file mkdir $out_dir
set facts [open $out_dir/facts.tsv w]
puts $facts "key\tvalue"
foreach {key value} [list mode $mode corner $corner development $development] {
  puts $facts "$key\t$value"
}

# LIBRARIES
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty [need_file $lib]
}

# NETLISTS
# No LEF is read, so the partition links as the module of its own netlist and never as its abstract.
read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
read_verilog [need_file $::env(FLAT_PART_NETLIST)]
link_design -hier fpd_top
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "fpd_part" || ![get_property $cell is_hierarchical]} {
    fail "$instance is not a module instance of fpd_part in the linked design"
  }
}
puts $facts "top_netlist\t$::env(FLAT_TOP_NETLIST)"
puts $facts "part_netlist\t$::env(FLAT_PART_NETLIST)"

# PARASITICS
# Without the top's SPEF only a development run goes on, and it says so in every table it writes.
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef eq ""} {
  if {!$development} {
    fail "no SPEF is given for the top"
  }
  puts "FLAT DEVELOPMENT: the top is timed without parasitics"
} else {
  if {[string match *estimated* [file tail $top_spef]] && !$development} {
    fail "$top_spef holds estimated parasitics, which only a development run takes"
  }
  read_spef [need_file $top_spef]
}
set part_spef $::env(FLAT_PART_SPEF)
foreach instance $instances {
  read_spef -path $instance [need_file $part_spef]
}
puts $facts "top_spef\t[expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $facts "part_spef\t$part_spef"

set annotation [report_text report_parasitic_annotation -report_unannotated]
write_file annotation.txt $annotation
set unannotated [dict create top 0]
foreach instance $instances {
  dict set unannotated $instance 0
}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} continue
  set level top
  regexp {^\s*(u_part\d)/} $line -> level
  if {[dict exists $unannotated $level]} {
    dict incr unannotated $level
  }
}
dict for {level count} $unannotated {
  puts $facts "unannotated_$level\t$count"
  if {$count > $unannotated_limit && !($level eq "top" && $top_spef eq "")} {
    fail "$count drivers of $level have no parasitics"
  }
}

# CONSTRAINTS
# Both levels have built clock trees, so the top's port delays take their reference pins from the tree.
set ::clock_tree_built 1
set sdc [need_file $::env(FLAT_SDC)]
read_sdc $sdc
set_propagated_clock [all_clocks]
puts $facts "sdc\t$sdc"
set period [get_property [get_clocks clk_core] period]
puts $facts "period_ps\t$period"

# PARTITION CLOCKS
# Each partition's registers on clk_core, and the mean of their early and late clock arrivals, and the same
# for the top's own rising-edge registers. Macros and clock gates are no sinks of the tree and are left out,
# as in the sign-off's mean.
set registers [dict create]
set clocked [dict create]
foreach instance $instances {
  dict set registers $instance 0
  dict set clocked $instance 0
}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(u_part\d)/} [get_full_name $pin] -> instance] && [dict exists $registers $instance]} {
    dict incr registers $instance
  }
}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[regexp {^(u_part\d)/} [get_full_name $pin] -> instance] && [dict exists $clocked $instance]} {
    dict incr clocked $instance
  }
}
set sums [dict create]
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set level top
  regexp {^(u_part\d)/} $name -> level
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set text [report_text report_arrival -digits 6 $pin]
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    dict lappend sums $level [list $early $late]
  }
}
set clock_table [open $out_dir/clocks.tsv w]
puts $clock_table "instance\tregisters\ton_clk_core\tmean_early_ps\tmean_late_ps"
set mean_arrival [dict create]
set top_registers [expr {[dict exists $sums top] ? [llength [dict get $sums top]] : 0}]
dict set registers top $top_registers
dict set clocked top $top_registers
foreach instance [concat $instances top] {
  if {![dict exists $sums $instance]} {
    fail "clk_core reaches no register of $instance"
  }
  set pairs [dict get $sums $instance]
  set count [llength $pairs]
  set early [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 0}]] / $count}]
  set late [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 1}]] / $count}]
  dict set mean_arrival $instance early $early
  dict set mean_arrival $instance late $late
  puts $clock_table [format "%s\t%d\t%d\t%.1f\t%.1f" $instance [dict get $registers $instance] \
    [dict get $clocked $instance] $early $late]
}
close $clock_table
foreach instance $instances {
  if {[dict get $clocked $instance] != [dict get $registers $instance]} {
    fail "clk_core reaches [dict get $clocked $instance] of [dict get $registers $instance] registers of $instance"
  }
}
write_file clock_latency.rpt [report_text report_clock_latency -digits 1]
flush $facts
