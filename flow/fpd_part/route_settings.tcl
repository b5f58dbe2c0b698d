# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set sram_clock_buffer BUFx8_ASAP7_75t_R
set sram_buffer_gap 3
set sram_feed_levels 6
set sram_clock_lead 30

# REPAIR
# The block is timed flat at the top a few ps worse for hold than alone, so it keeps that much in hand.
set hold_margin 10
# The repair on extracted wires aims above zero, because sign-off's timer and the last extraction read the
# routed partition a few ps apart, and one routed layout stopped at +0.4 ps.
set route_setup_margin 12

# GLOBAL ROUTE
set layer_adjustments {M2 0.2 M3 0.15 M4 0.1 M5 0.1 M6 0.05}
set congestion_iterations 100
set channel_mouth 5

# DETAILED ROUTE
# Global routing can leave a single gcell edge one track over in an SRAM channel, which the detailed router
# absorbs; more than this many stops the stage.
set route_overflow_limit 4
set route_wns_floor -20
set route_time_limit 2400

# SCAN ENABLE
# The held scan enable nets are buffered at the route stage with this share of the slew limit in hand (percent):
# the partition's whole run found 37 scan enable pins at up to 0.46 ns against 0.32 ns, behind buffers that the
# placement repairs had put on the held nets.
set route_case_net_margin 20
