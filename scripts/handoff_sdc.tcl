set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set source_sdc $::env(HANDOFF_SDC)
set out_sdc $::env(HANDOFF_OUT)
set read_sdc_copy $::env(HANDOFF_READ)

proc fail {message} {
  puts "HANDOFF SDC FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

# LIBRARIES AND ABSTRACTS
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty [need_file $lib]
}
foreach lef $::env(HANDOFF_LEF) {
  read_lef [need_file $lef]
}

# ROUTED LAYOUT
read_verilog [need_file $views/$level.v]
link_design $level
read_spef [need_file $views/$level.spef]

# SIGN-OFF CONSTRAINTS
# Read as sign-off reads them after the clock tree, so sdc.tcl picks the reference pin of this corner.
set ::clock_tree_built 1
read_sdc [need_file $source_sdc]
if {[info commands at_mean_arrival] eq ""} {
  fail "$source_sdc defines no port reference (at_mean_arrival)"
}

# PORT REFERENCE
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  if {[dict exists $references $clock]} {
    fail "$clock has two reference pins in one corner"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set pin $::clock_arrival::chosen($key)
  set mean_ps [sta::time_sta_ui [lindex [dict values $means] 0]]
  set pin_ps [sta::time_sta_ui [lindex [dict values [dict get $pins $pin]] 0]]
  dict set references $clock [list $label $mean_ps $pin_ps [dict size $pins]]
  puts [format "reference %s %s %s: %s at %.2f ps, mean of %d registers %.2f ps" \
    $level $mode $corner $label $pin_ps [dict size $pins] $mean_ps]
}

# HAND-OFF SDC
# Each variable set from at_mean_arrival is replaced by its words wherever it is expanded.
set input [open $source_sdc r]
set lines [split [string trimright [read $input] \n] \n]
close $input
set words {}
set body {}
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    if {![string match */sdc.tcl* $line]} {
      fail "$source_sdc sources [lindex $line 1], which the hand-off SDC can't carry"
    }
    lappend body "# Clocks are propagated, since every port budget counts from the clock at its reference pin."
    lappend body "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    if {![dict exists $references $clock]} {
      fail "no reference pin was chosen for $clock"
    }
    dict set words $variable "-clock $clock -reference_pin \[get_pins {[lindex [dict get $references $clock] 0]}\]"
    continue
  }
  dict for {variable text} $words {
    set line [string map [list "{*}\$$variable" $text] $line]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
    fail "line left unresolved: $line"
  }
  lappend body $line
}

set header [list "# Written by scripts/handoff_sdc.tcl from $source_sdc, $mode mode at the [string toupper $corner] corner," \
  "# on the netlist and SPEF of $::env(HANDOFF_ORIGIN)."]
dict for {clock reference} $references {
  lassign $reference label mean_ps pin_ps count
  lappend header [format "# %s: mean arrival %.2f ps at %d registers, reference pin %s at %.2f ps" \
    $clock $mean_ps $count $label $pin_ps]
}
file mkdir [file dirname $out_sdc]
set output [open $out_sdc w]
puts $output [join [concat $header {""} $body] \n]
close $output

# CONSTRAINTS AS READ
# The check compares these with the hand-off SDC read in a session of its own.
file mkdir [file dirname $read_sdc_copy]
write_sdc -no_timestamp $read_sdc_copy
puts "wrote $out_sdc"
