# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set sram_clock_buffer BUFx8_ASAP7_75t_R
set sram_buffer_gap 1
set sram_feed_levels 6
set sram_clock_lead 30

# REPAIR
set hold_margin 10

# GLOBAL ROUTE
# The access strips counted for overflow are the keep-out in front of the profile SRAMs' pins.
set layer_adjustments {M2 0.2 M3 0.15 M4 0.1 M5 0.1 M6 0.05 M7 0.05}
set congestion_iterations 100
set inner_channel $sram_pin_keepout
set channel_mouth 5

# DETAILED ROUTE
set route_wns_floor -20
set route_time_limit 2400
