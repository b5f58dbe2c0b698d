source flow/load.tcl

# TIMING CONSTRAINTS FOR THE VIEW
# The view is written without set_driving_cell, whose driver would otherwise count in every arc of the model.
set source_sdc [open $::env(FLOW_SDC) r]
set view_sdc [open $out_dir/view.sdc w]
foreach line [split [read $source_sdc] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
read_sdc $out_dir/view.sdc
estimate_parasitics -placement

# ABSTRACT AND TIMING VIEW
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
write_timing_model -library_name ${level}_ss -cell_name $level $out_dir/${level}_ss.lib
