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

# ECO
# The tree's net from wire4246 in channel B to clkbuf_7_2_0_clk_core at the notch corner runs about 160 um,
# and sign-off's extraction read the station and fronthaul registers behind it 41 ps later than the router's
# (layout of df5e5cf: setup -23.2 ps on the stations' outputs, hold -8.1 ps on the fronthaul inputs). The ECO
# stage splits it with a buffer in the strip. Names and places hold for the layout of this tree alone.
set clock_split_buffer BUFx6f_ASAP7_75t_R
set clock_splits {{wire4246 clkbuf_7_2_0_clk_core 265.0 416.0}}
# With the split, sign-off still read three fronthaul inputs 2.4 ps short of hold at FF, where setup at SS
# keeps 84 to 149 ps. Each gets one buffer in front of its register.
set hold_pad_buffer BUFx2_ASAP7_75t_R
set hold_pads {{u_fh_rx.in_valid$_DFF_P_} {u_fh_rx.in_data[13]$_DFF_P_} {u_fh_rx.in_data[34]$_DFF_P_}}

# DETAILED ROUTE
# Global routing leaves gcell edges one track over, at the SE block's west edge, in the channels with M7
# straps every 5.4 um, and at channel B's east end among the return stations' hold buffers (11 of 19 boxes in
# one run). The detailed router absorbed all 19 with no violation left; more than this many stops the stage.
set route_overflow_limit 20
set route_wns_floor -20
set route_time_limit 2400
