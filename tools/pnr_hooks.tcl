# ROUTER HOOKS
# The layout scripts keep to OpenROAD's commands. These procedures hold the steps where the router's own
# commands and options serve better.

# TIMING-DRIVEN PLACEMENT
# The placer's estimate of the clock tree times the registers as if the tree were already built.
proc place_timing_driven {density} {
  global_placement -timing_driven -virtual_cts -density $density -skip_initial_place
}

# DETAILED ROUTE
# A route that reaches the time limit ends with the design whole, so the stage still reports what is left.
proc route_detailed {drc_report time_limit} {
  detailed_route -output_drc $drc_report -droute_time_limit $time_limit -verbose 1
}

# ROUTER CHECK
proc check_routing {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

# EXTRACTION FOR TIMING
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# REPAIR ON EXTRACTED WIRES
proc repair_on_extracted {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}
