# FLOORPLAN
# The outline is fixed by the top, whose west leg stacks four of these with 12 um channels.
set die_area {0 0 230 135}
set core_area {1.08 1.08 228.96 133.92}
set site asap7sc7p5t
set utilization_pct 63

# MACROS
# The row's bottom edge lies on both the cell row grid (0.27) and the M4 track grid (0.048), so every SRAM pin
# meets a track.
set macro_row_y 49.68
set outer_channel 8
set inner_channel 14
# Rows are cut 8 um east and west of every SRAM and 2 um south of the row, so the access channels hold no
# cells and every SRAM pin has its tracks. Hold buffers for the SRAM inputs find room south of the row.
set macro_halo {8 2}

# PINS
set pin_layer M5
set pin_edge_from 150
set pin_edge_to 229

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 10.8
set m6_strap_width 0.288
set m6_strap_pitch 5.4

# SCAN
set scan_chains 8
set scan_chain_offset 0

# PLACEMENT
set place_density 0.62
