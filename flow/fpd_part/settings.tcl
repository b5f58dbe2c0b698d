# FLOORPLAN
# The outline was fixed at RTL freeze, sized then from the synthesized netlist: cells grown by the scan flops'
# extra area (0.073 um2 a flop) and about 5% of repair filled 63% of it with the SRAMs, at aspect 1.7. Height
# is a whole number of rows and width a whole number of M5 tracks on the site grid (0.432). It no longer
# follows the netlist, whose count moves with every synthesis.
set site asap7sc7p5t
set core_inset 1.08
set die_width 254.448
set die_height 149.850
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]

# MACROS
# The row stands against the north edge. Its bottom edge lies on both the cell row grid (0.27) and the M4
# track grid (0.048), so every SRAM pin meets a track.
set macro_row_y [expr {floor(($die_height - $core_inset - 84.24) / 2.16) * 2.16}]
set outer_channel 8
set inner_channel 14
# Rows are cut 8 um east and west of every SRAM and 2 um south of the row, so the access channels hold no
# cells and every SRAM pin has its tracks. Hold buffers for the SRAM inputs find room south of the row.
set macro_halo {8 2}
# The stacked covariance SRAMs stand six M4 tracks apart, a little over one row, so a pin at the upper one's
# corner keeps clear of the lower one's obstruction and every pin still meets a track.
set sram_stack_gap 0.288

# PINS
set pin_layer M5
set pin_edge_from [expr {$die_width - 80}]
set pin_edge_to [expr {$die_width - 1}]

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# GRID
set rail_width 0.018
# M5 straps every 6.48 um for each rail, to shorten the rails' runs to their via stacks. At 10.8 um the VSS rail
# that ends at the covariance SRAMs' east halo ran 5.4 um to its strap, with the SRAM clock buffers at its end,
# and dropped 1.7%. At 5.4 um global route overflowed on M5 over the covariance SRAMs.
set m5_strap_width 0.12
set m5_strap_pitch 6.48
# The offset keeps every strap 0.24 um or more from an SRAM's signal pins, so that the SRAM grid's M4 landings
# stay clear of them. At 2.7 um the strap at x = 9.18 landed 32 nm from bank 0's west pins (M4 spacing 40 nm).
# It also puts a VSS strap just inside the row end at the covariance SRAMs' east halo.
set m5_strap_offset 3.924
set sram_pin_clearance 0.2
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set supply_pin_layer M6
# The abstract cuts each supply pin into shapes of one top M7 pitch, so that the top's drop analysis spreads
# the partition's current along the pin instead of tying it to the pin's middle.
set supply_pin_length 5.4

# SCAN
set scan_chains 8
set scan_chain_offset 0

# PLACEMENT
set place_density 0.72
