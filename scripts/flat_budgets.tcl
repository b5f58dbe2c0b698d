source scripts/flat_load.tcl

set input_groups {tone_valid tone_data tone_tag occ_cmd occ_param rst_core_n}
set output_groups {ret_valid ret_data sts_busy sts_error}
# The late side at the slow corner, the early side at the fast one
set delay [dict get {ss max ff min} $corner]
puts $facts "side\t$delay"

# The data points of each path in a JSON report of report_checks, with its clocks and slack, in ps. The
# report gives four digits, so a figure is good to 1 ps.
proc json_paths {text} {
  set paths {}
  set path {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^\s*"(\w+)": \[} $line -> key]} {
      set section $key
    } elseif {[regexp {^\s*"(\w+)": "?([^"]*?)"?,?\s*$} $line -> key value]} {
      set value [string map {\\\\ \\} $value]
      switch -- $key {
        type {
          if {[dict size $path]} {
            lappend paths $path
          }
          set path [dict create points {} source_clock - target_clock -]
        }
        startpoint - endpoint - source_clock - target_clock {
          dict set path $key $value
        }
        slack {
          dict set path slack [expr {$value * 1e12}]
        }
        pin {
          set pin $value
        }
        arrival {
          if {$section eq "source_path"} {
            dict lappend path points [list $pin [expr {$value * 1e12}]]
          }
        }
      }
    }
  }
  if {[dict size $path]} {
    lappend paths $path
  }
  return $paths
}

# CONTEXTS
# A port delay with a reference pin counts from that register's late clock at launch and its early clock
# at capture, so an input's figure is its arrival less the partition's mean launch arrival, and an output's
# is the time from the partition's mean capture arrival to the latest (or from the earliest) moment the top
# needs the data at the pin. The boundary net's whole wire counts outside, and an output keeps the
# capturing register's uncertainty, as in the placed-context check, so both err on the safe side.
proc boundary_figure {path instance direction delay period mean_arrival} {
  set points [dict get $path points]
  set inside [lmap point $points {string match $instance/* [lindex $point 0]}]
  if {$direction eq "in"} {
    set arrival [lindex $points [lsearch -exact $inside 1] 1]
    set reference [dict get $mean_arrival $instance [expr {$delay eq "max" ? "late" : "early"}]]
    return [expr {$arrival - $reference}]
  }
  set arrival [lindex $points [expr {[lsearch -exact $inside 0] - 1}] 1]
  set slack [dict get $path slack]
  if {$delay eq "max"} {
    return [expr {$period + [dict get $mean_arrival $instance early] - ($arrival + $slack)}]
  }
  return [expr {[dict get $mean_arrival $instance late] - ($arrival - $slack)}]
}

# Why a pin has no path on clk_core: a pin that nothing loads on its far side is open, any other fails
proc open_reason {pin instance direction} {
  set top_net [get_nets -quiet -of_objects $pin]
  set inner_net [get_nets -quiet $instance/[get_property $pin name]]
  set far_net [expr {$direction eq "in" ? $inner_net : $top_net}]
  set loads 0
  if {$far_net ne ""} {
    foreach other [get_pins -quiet -of_objects $far_net] {
      if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
        incr loads
      }
    }
    if {$direction eq "out"} {
      incr loads [llength [get_ports -quiet -of_objects $far_net -filter "direction == output"]]
    }
  }
  if {!$loads} {
    return [expr {$direction eq "in" ? "no load in the partition" : "no load at the top"}]
  }
  return "untimed with loads on both sides"
}

# Paths on clk_core at both ends count, and crossings and the reset's bound are left to their own constraints.
set figures [open $out_dir/contexts.tsv w]
puts $figures "group\tdirection\tinstance\tpins\ttimed\tworst_path\tfigure_ps"
set open_pins [open $out_dir/open_pins.tsv w]
puts $open_pins "pin\treason"
foreach group [concat $input_groups $output_groups] {
  set direction [expr {$group in $input_groups ? "in" : "out"}]
  foreach instance $instances {
    set pins [get_pins -quiet $instance/$group]
    if {![llength $pins]} {
      set pins [get_pins -quiet $instance/$group\[*\]]
    }
    if {![llength $pins]} {
      fail "$instance has no pin $group"
    }
    set worst ""
    set worst_path "-"
    set timed 0
    foreach pin $pins {
      set text [report_text report_checks -path_delay $delay -through $pin -group_path_count 10 \
        -endpoint_path_count 2 -format json]
      set counted 0
      set other_clocks 0
      foreach path [json_paths $text] {
        if {[dict get $path source_clock] ne "clk_core" || [dict get $path target_clock] ne "clk_core"} {
          incr other_clocks
          continue
        }
        incr counted
        set figure [boundary_figure $path $instance $direction $delay $period $mean_arrival]
        if {$worst eq "" || ($delay eq "max" ? $figure > $worst : $figure < $worst)} {
          set worst $figure
          set worst_path "[dict get $path startpoint] to [dict get $path endpoint]"
        }
      }
      if {$counted} {
        incr timed
      } else {
        set reason [expr {$other_clocks ? "other clocks only" : [open_reason $pin $instance $direction]}]
        puts $open_pins "[get_full_name $pin]\t$reason"
      }
    }
    puts $figures [format "%s\t%s\t%s\t%d\t%d\t%s\t%s" $group $direction $instance [llength $pins] $timed $worst_path \
      [expr {$worst eq "" ? "-" : [format %.0f $worst]}]]
  }
}
close $figures
close $open_pins

puts $facts "complete\t1"
close $facts
puts "flat budget session $mode $corner: figures written to $out_dir/contexts.tsv"
