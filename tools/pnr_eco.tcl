# ECO HOOKS
# The ECO stage's repair on extracted wires, with a setup aim, in the router's own command. It reroutes and
# extracts again after every round, and undoes a round that loses.
proc repair_eco {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -exact]
}

# SCAN ENABLE REPAIR
# Both modes hold scan_en by case analysis, which keeps its nets out of the design repair. -case_ports buffers
# them too.
proc repair_case_nets {} {
  repair_design -case_ports
}

# WIRING CHECK
# Opens, dead ends and rings by metal alone, after the reroute; returns the count.
proc wiring_faults {} {
  return [check_wiring]
}
