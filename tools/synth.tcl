# SETTINGS FROM THE FLOW
set top $::env(FLOW_TOP)
set out_dir $::env(FLOW_OUT)
set_thread_count 8

# LIBRARIES
foreach lib $::env(FLOW_LIBERTY) {
  read_liberty $lib
}
foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
set_dont_use $::env(FLOW_DONT_USE)

# REGISTERS AND POLARITY
# Registers keep their names and are never joined or inverted, so that the RTL checks and scan follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# THRESHOLD MIX
# Leakier twins count a quarter larger, which holds the fastest threshold to under a third of the cells.
set_layout_estimate -figures {leak_price 0.25}

# DESIGN
read_rtl -top $top {*}$::env(FLOW_RTL)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# CLOCK GATES
# Every instantiated gate stays, also one whose enable synthesis proves constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# BUILD
# The effort is set by level: the top's deep arithmetic gains from the longer search.
set effort [expr {[info exists ::env(FLOW_SYNTH_EFFORT)] ? $::env(FLOW_SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out_dir/stages
report_results
report_cell_usage -flat
write_netlist $out_dir/$top.v
