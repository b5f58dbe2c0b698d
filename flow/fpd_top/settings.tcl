# PARTITION SIZE
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster fpd_part]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# FLOORPLAN
# The west leg stacks the four partitions with 12 um channels and a 5 um margin, a 12 um strip runs beside
# them, and the SE block takes the rest of the width. The notch for the fronthaul block starts at 55% of the
# height.
set margin 5
set channel_width 12
set se_block_width 165
set leg_height [expr {2 * $margin + 4 * $partition_height + 3 * $channel_width}]
# The partitions stand on the M5 track and site grid (0.432), and the strip is measured from their edge.
set partition_x [expr {floor($margin / 0.432) * 0.432}]
set strip_x [expr {$partition_x + $partition_width}]
set notch_x [expr {$strip_x + $channel_width}]
set die_width [expr {$notch_x + $se_block_width}]
set notch_y [expr {round(0.55 * $leg_height)}]
set die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $leg_height 0 $leg_height]
set core_inset 1.08
set core_area [list $core_inset $core_inset \
  [expr {$die_width - $core_inset}] $core_inset \
  [expr {$die_width - $core_inset}] [expr {$notch_y - $core_inset}] \
  [expr {$notch_x - $core_inset}] [expr {$notch_y - $core_inset}] \
  [expr {$notch_x - $core_inset}] [expr {$leg_height - $core_inset}] \
  $core_inset [expr {$leg_height - $core_inset}]]
set site asap7sc7p5t

# PARTITIONS
# Pairs face each other across channels A and B, where their pins are. Positions are snapped so that the
# partitions' M5 pins meet the top's M5 tracks (0.048) on the site grid (0.054), and rows stay whole (0.27).
set partition_orients {MX R0 MX R0}
# Each channel is rounded down to the row grid, so none is wider than 12 um.
set partition_y [list [expr {round($margin / 0.27) * 0.27}]]
for {set i 1} {$i < 4} {incr i} {
  lappend partition_y [expr {floor(([lindex $partition_y end] + $partition_height + $channel_width) / 0.27 + 1e-6) * 0.27}]
}

# SRAMS
# The four profile SRAMs stand in one column at the east edge of the SE block, pins facing west to the logic.
set sram_column_x [expr {floor(($die_width - 2 * $core_inset - 16.72) / 0.054) * 0.054}]
# The column's foot lies on the M4 track grid (0.048), so every SRAM pin, on M4 at the west edge, meets a track.
set sram_column_y 79.92
# The SRAMs stand six M4 tracks apart, so a pin at one's top corner keeps clear of the next one's obstruction.
set sram_stack_gap 0.288
set sram_pin_keepout 5

# MACROS
set macro_halo {0.54 0.54}
set partition_halo 0.54

# PINS
set fronthaul_span 60
set south_pin_layer M5
set notch_pin_layers {M5 M4}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 10.8
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
# M7 repeats at the partitions' M6 pin pitch, so each pin takes its rail's current every 5.4 um along its
# length. The partition's own drop analysis is fed at these landings.
set m7_strap_pitch 5.4
# M8 and M9 straps every 5 um for each rail, so that the current from a bump spreads sideways in both layers
# before it reaches the partitions. Each rail then covers 28% of the layer, against 6.4% at 1.6 um every 25 um.
set m8_strap_width 1.4
set m8_strap_pitch 5
set m9_strap_width 1.4
set m9_strap_pitch 5
set sram_strap_width 0.216
set sram_strap_pitch 2.16

# SCAN
set scan_chains 4
set scan_chain_offset 32
set scan_stitch_after_placement 1
set scan_enable_leaf_size 24
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set scan_enable_node_buffer BUFx8_ASAP7_75t_R

# PLACEMENT
set place_density 0.55
