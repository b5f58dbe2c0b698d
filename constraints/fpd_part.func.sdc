# CLOCK CORE
create_clock -name clk_core -period 709 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# TEST CONTROLS
# Scan enable is held low in functional mode, so every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is held low in functional mode, so the core reset reaches the control flops.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Each bus crosses from a top station to a partition port register in one cycle, and the cycle is split evenly
# between the station's side and the partition's side, with the inputs' share moved 45 ps towards the
# partition, since the placed contexts leave the stations' side far more than they need. An input may arrive
# up to 15 ps before the partition's mean clock, since the stations of the placed contexts run early against it.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# TONE BUS
set_input_delay {*}$core_outside -max 310 [get_ports {tone_valid tone_data[*] tone_tag[*]}]
set_input_delay {*}$core_outside -min -15 [get_ports {tone_valid tone_data[*] tone_tag[*]}]

# OCCASION BUS AND RESET
set_input_delay {*}$core_outside -max 310 [get_ports {occ_cmd[*] occ_param[*] rst_core_n}]
set_input_delay {*}$core_outside -min -15 [get_ports {occ_cmd[*] occ_param[*] rst_core_n}]

# RETURN BUS AND STATUS
set_output_delay {*}$core_outside -max 355 [get_ports {ret_valid ret_data[*] sts_busy sts_error}]
set_output_delay {*}$core_outside -min 0 [get_ports {ret_valid ret_data[*] sts_busy sts_error}]

# SCAN AND TEST
set_input_delay {*}$core_outside -max 310 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_outside -min -15 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core_outside -max 355 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
