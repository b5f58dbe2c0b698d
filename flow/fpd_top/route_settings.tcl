# CLOCK TREE
# The trunk to the partitions crosses several hundred microns, and with BUFx12 at most its stages took 65 to
# 83 ps at the slow corner; the port paths pay a tenth of the insertion delay through the derates. With BUFx16f
# and BUFx24 the partitions' clock pins came 305 ps after the port, against 387 to 434 ps.
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set sram_clock_buffer BUFx8_ASAP7_75t_R
set sram_buffer_gap 1
set sram_feed_levels 6
set sram_clock_lead 30
set port_clock_buffer BUFx8_ASAP7_75t_R
set port_chunk_size 8
set port_feed_levels 7
set port_pad_buffer BUFx2_ASAP7_75t_R
set port_pad_limit 4
set port_tolerance 8
# The partition bus stations' leaves sit no later than this after the mean (midway between the corners). On the
# layout of b3600eb a station's bits reached the partition about 185 ps after the partition's mean clock at SS,
# plus the station's own offset from the top's mean, so this keeps the latest input some 65 ps inside the
# partition's input budget of 310 ps.
set bus_window 60
set bus_feed_levels 8

# REPAIR
set hold_margin 10
# The routed stage closes setup at zero, and the ECO stage then aims higher.
set route_setup_margin 0
# Port groups are balanced again on extracted wires if they reach past this, either side of the mean.
set eco_port_window 24

# GLOBAL ROUTE
# The access strips counted for overflow are the keep-out in front of the profile SRAMs' pins.
set layer_adjustments {M2 0.1 M3 0.1 M4 0.0 M5 0.05 M6 0.0 M7 0.0}
set congestion_iterations 100
set inner_channel $sram_pin_keepout
set channel_mouth 5

# DETAILED ROUTE
# Global routing leaves gcell edges one track over, at the SE block's west edge, in the channels with M7
# straps every 5.4 um, and at channel B's east end among the return stations' hold buffers (11 of 19 boxes in
# one run). The detailed router absorbed all 19 with no violation left; more than this many stops the stage.
set route_overflow_limit 20
# Setup at global route below this stops the stage. Detailed routing and its repair on extracted wires took the
# top from -9.3 to +4.2 ps (b3600eb); with the bus stations' leaves at the mean, global route ended at -21.9 ps
# on ten SE block paths (combiner to a profile SRAM through hold and slew buffers).
set route_wns_floor -25
set route_time_limit 2400
