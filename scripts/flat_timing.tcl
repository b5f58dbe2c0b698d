source scripts/flat_load.tcl

# Setup at the slow corner, hold at the fast one
set delay [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $delay]
puts $facts "check\t$check"

proc level_of {name} {
  if {[regexp {^(u_part\d)/} $name -> instance]} {
    return $instance
  }
  return top
}

proc number_in {text} {
  if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    fail "no number in '[string trim $text]'"
  }
  return $value
}

# SUMMARY
set worst [number_in [report_text report_worst_slack -$delay -digits 3]]
set total [number_in [report_text report_tns -$delay -digits 3]]
set violating [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1]]
puts $facts "wns_ps\t$worst"
puts $facts "tns_ps\t$total"
puts $facts "violating_endpoints\t$violating"
write_file worst.rpt [report_text report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
  -fields {input_pin slew cap} -digits 1]

# TOP PORTS
set slacks {}
foreach way {-from -to} ports {all_inputs all_outputs} {
  set text [report_text report_checks -path_delay $delay $way [$ports] -group_path_count 1 -sort_by_slack \
    -format summary -digits 1]
  lappend slacks {*}[lmap {match slack} [regexp -all -inline -line {\s(-?[0-9.]+)$} $text] {set slack}]
}
puts $facts "ports_wns_ps\t[expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "-"}]"

# PARTITION ENDPOINTS
set data_pins [lmap pin [all_registers -data_pins] {get_full_name $pin}]
foreach instance $instances {
  set pins [lsearch -all -inline -glob $data_pins $instance/*]
  set text [report_text report_checks -path_delay $delay -to [get_pins $pins] -group_path_count 1 -sort_by_slack \
    -format summary -digits 1]
  set slacks [regexp -all -inline -line {\s(-?[0-9.]+)$} $text]
  set slacks [lmap {match slack} $slacks {set slack}]
  puts $facts "${instance}_wns_ps\t[expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "-"}]"
}

# BOUNDARY PATHS
# Paths through the data pins of the four partitions, one per endpoint, sorted by class: a partition to the
# top, the top to a partition, and one partition to another.
set inputs {}
set outputs {}
foreach instance $instances {
  lappend inputs {*}[get_pins -quiet $instance/* -filter "direction == input"]
  lappend outputs {*}[get_pins -quiet $instance/* -filter "direction == output"]
}
set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {/clk_core$}]
set outputs [lmap pin $outputs {get_full_name $pin}]
if {![llength $inputs] || ![llength $outputs]} {
  fail "the partitions have no data pins"
}
set found [dict create]
set paths_report ""
foreach {direction pins} [list leaving $outputs entering $inputs] {
  set text [report_text report_checks -path_delay $delay -through [get_pins $pins] -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack -format summary -digits 1]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\(\S+\)\s+(\S+)\s+\(\S+\)\s+(-?[0-9.]+)} $line -> start end slack]} continue
    set from [level_of $start]
    set to [level_of $end]
    if {$from eq $to} continue
    set class [expr {$from eq "top" ? "top_to_part" : ($to eq "top" ? "part_to_top" : "part_to_part")}]
    dict set found $class "$start $end" [list $slack $start $end]
  }
  append paths_report "# WORST PATHS [string toupper $direction] THE PARTITIONS\n"
  append paths_report [report_text report_checks -path_delay $delay -through [get_pins $pins] -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {input_pin slew cap} -digits 1]
}
write_file boundary.rpt $paths_report

set boundary [open $out_dir/boundary.tsv w]
puts $boundary "class\trank\tslack_ps\tstartpoint\tendpoint"
foreach class {part_to_top top_to_part part_to_part} {
  set rows [expr {[dict exists $found $class] ? [dict values [dict get $found $class]] : {}}]
  set rows [lsort -real -index 0 $rows]
  puts $facts "${class}_paths\t[llength $rows]"
  puts $facts "${class}_wns_ps\t[expr {[llength $rows] ? [lindex $rows 0 0] : "-"}]"
  set rank 0
  foreach row [lrange $rows 0 4] {
    incr rank
    puts $boundary [join [concat $class $rank $row] \t]
  }
}
close $boundary

puts $facts "complete\t1"
close $facts
puts "flat timing session $mode $corner: $check WNS $worst ps, TNS $total ps, $violating violating endpoints"
