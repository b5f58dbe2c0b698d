# STAGE REPORTS
# Setup figures come from the slow corner and hold figures from the worse of the two.
proc write_stage_reports {out_dir} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -format full \
    > $out_dir/timing_paths.txt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -format full \
    > $out_dir/hold_paths.txt
  report_checks -path_delay max -group_path_count 200 -format end > $out_dir/timing_ends.txt
  set channel [open $out_dir/timing.txt w]
  puts $channel "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $channel "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $channel "whs_ps [format %.1f [sta::worst_slack -min]]"
  puts $channel "ths_ps [format %.1f [sta::total_negative_slack -min]]"
  close $channel
}

# CLOCK REPORT
# Latency and skew at each corner, and each SRAM clock pin's arrival against the registers'.
proc write_clock_report {path} {
  set channel [open $path w]
  foreach scene {slow fast} {
    puts $channel "corner $scene"
    foreach report [list "report_clock_latency -scenes $scene" \
                         "report_clock_skew -scenes $scene" \
                         "report_clock_skew -hold -scenes $scene"] {
      with_output_to_variable text $report
      puts $channel $text
    }
  }
  puts $channel "SRAM clock pins (early:late rise arrival at both corners)"
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    foreach scene {slow fast} {
      with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
      regexp {\(clk_core \^\) r (\S+)} $text -> rise
      puts $channel "[get_full_name $pin] $scene $rise"
    }
  }
  close $channel
}
