# CLOCK CORE
create_clock -name clk_core -period 709 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CLOCK FABRIC
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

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
set_load 5 [get_ports fh_tready]
set_load 10 [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# CORE FRONTHAUL
set_input_delay {*}$core_outside -max 285 [get_ports {fh_tvalid fh_tdata[*] fh_tuser[*] fh_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {fh_tvalid fh_tdata[*] fh_tuser[*] fh_tlast}]
set_output_delay {*}$core_outside -max 285 [get_ports fh_tready]
set_output_delay {*}$core_outside -min 0 [get_ports fh_tready]

# CORE REPORT
set_input_delay {*}$core_outside -max 355 [get_ports rpt_tready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_tready]
set_output_delay {*}$core_outside -max 355 [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast}]

# CORE SCAN AND TEST
# Chains 0 to 34 hold core flops and chain 35 holds the fabric domain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
set_input_delay {*}$core_outside -max 284 [get_ports [concat $core_scan_in scan_en test_mode]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat $core_scan_in scan_en test_mode]]
set_output_delay {*}$core_outside -max 284 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# CORE RESET
# The core reset is asynchronous to both clocks and enters a two-flop synchronizer, so it is bounded to one core period.
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_core_n]
# The synchronizer resolves the core reset's timing, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_core_n]

# FABRIC AHB
set_input_delay {*}$fabric_outside -max 1100 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric_outside -max 1100 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# FABRIC RESET
set_input_delay {*}$fabric_outside -max 1100 [get_ports rst_fabric_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports rst_fabric_n]

# FABRIC SCAN
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[35]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[35]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[35]}]

# CROSSINGS
# Configuration and status cross between the asynchronous clocks through toggle handshakes, and the fabric
# reset flop feeds a core synchronizer. Each direction is bounded to one core period, so an image is stable
# before its toggle arrives.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The handshake holds the image for several cycles of both clocks, so the crossings have no hold requirement.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# SCAN PORTS IN FUNCTIONAL MODE
# Scan data carries nothing while scan_en is held at 0, and the shift mode times these ports at 10 ns, so their
# paths to and from the chains are not timed against the 709 ps core clock here.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

