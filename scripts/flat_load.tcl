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
# The SDC is read as before a clock tree, so its port delays come without a reference pin and the reference is
# set below.
set ::clock_tree_built 0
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

# PORT REFERENCE
# In the flat netlist at_mean_arrival would refer the port delays to the register nearest the mean of every
# register, the partitions' included, where the top's own run sees the partitions as timing views. Every port
# delay is therefore read back from the constraints and issued again with its own value against the top
# register nearest the mean of the top's own registers, by the rule of at_mean_arrival (midway between early
# and late arrival, SRAM clock pins and clock gates left out). The delays were read without a reference pin
# because OpenSTA keeps a deleted delay's reference and later crashes on it, and a delay with no reference can
# be replaced safely.
set ::clock_tree_built 1
set arrival_side [dict get {ss late ff early} $corner]
set arrival_index [dict get {early 0 late 1} $arrival_side]

proc port_delays {path} {
  write_sdc $path
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set delays {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {^(set_\w+_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$} $line -> command value clock side pin port]} {
      fail "the port delay '$line' can't be read back"
    }
    lappend delays [list $command $value $clock $side $pin $port]
  }
  return $delays
}

proc clock_arrival {pin clock} {
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" [report_text report_arrival -digits 6 $pin] -> early late]} {
    fail "$clock reaches [get_full_name $pin] with no rising arrival"
  }
  return [list $early $late]
}

set delays [port_delays $out_dir/port_delays_read.sdc]
if {[lsearch -index 4 -not -exact $delays ""] >= 0} {
  fail "a port delay has a reference pin already"
}
set references [dict create]
foreach clock [lsort -unique [lmap delay $delays {lindex $delay 2}]] {
  set times [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[regexp {^u_part\d/} [get_full_name $pin]]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match fakeram* [get_property $cell ref_name]]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    dict set times $pin [expr {[tcl::mathop::+ {*}[clock_arrival $pin $clock]] / 2.0}]
  }
  if {![dict size $times]} {
    fail "$clock reaches no register of the top for the port reference"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set ranked [lmap {pin time} $times {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
  set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  dict set references $clock $reference
  set flat_pin [lindex [at_mean_arrival $clock] end]
  if {[llength [get_pins -quiet $flat_pin]] != 1} {
    fail "at_mean_arrival finds no reference pin for $clock"
  }
  puts $facts "${clock}_port_delays\t[llength [lsearch -all -index 2 -exact $delays $clock]]"
  puts $facts "${clock}_flat_reference\t[get_full_name $flat_pin]"
  puts $facts "${clock}_flat_reference_ps\t[format %.1f [lindex [clock_arrival $flat_pin $clock] $arrival_index]]"
  puts $facts "${clock}_top_registers\t[dict size $times]"
  puts $facts "${clock}_reference\t[get_full_name $reference]"
  puts $facts "${clock}_reference_ps\t[format %.1f [lindex [clock_arrival $reference $clock] $arrival_index]]"
}
puts $facts "reference_side\t$arrival_side"
if {![dict exists $references clk_core]} {
  fail "no port delay is on clk_core"
}

# The first delay issued on a port for each of min and max replaces the one without a reference, and any
# further one adds to it
set issued_sides [dict create]
foreach delay $delays {
  lassign $delay command value clock side pin port
  set add [expr {[dict exists $issued_sides "$port $side"] ? "-add_delay" : ""}]
  $command $value -clock [get_clocks $clock] -$side {*}$add -reference_pin [dict get $references $clock] \
    [get_ports $port]
  dict set issued_sides "$port $side" 1
}

set issued [port_delays $out_dir/port_delays_issued.sdc]
set expected [lmap delay $delays {lreplace $delay 4 4 [get_full_name [dict get $references [lindex $delay 2]]]}]
if {[lsort $issued] ne [lsort $expected]} {
  fail "the port delays issued again differ from those read"
}
flush $facts
