# One corner per session: with several loaded, a view can take another corner's clock-to-output.
set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)
source $::env(FLOW_HOOKS)

# LIBRARIES
foreach lib $::env(FLOW_LIBERTY) {
  read_liberty $lib
}

# DESIGN
read_db $out_dir/$level.odb
set ::clock_tree_built 1
read_sdc $out_dir/view.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The final stage's SPEF, from OpenROAD's extraction.
read_spef $out_dir/$level.spef

# TIMING VIEW
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
