# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails run in every row. M5 straps stand only in the SE block, and M6 straps only in its rows
# outside the channel mouths, so channels A, B and C keep M4 to M6 for the buses; their rows join M7 through
# via stacks. M7 straps cover the whole die and cross the partitions' M6 supply pins; M8 and M9 carry the
# meshes from the bumps.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

set se_width [expr {$die_width - $notch_x}]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset [expr {$notch_x + 2.7}] -number_of_straps [expr {int(($se_width - 5.4) / $m5_strap_pitch)}]

set channel_a_bottom [expr {[lindex $partition_y 0] + $partition_height}]
set channel_c_bottom [expr {[lindex $partition_y 1] + $partition_height}]
foreach {bottom top} [list $core_inset $channel_a_bottom \
                           [lindex $partition_y 1] $channel_c_bottom \
                           [lindex $partition_y 2] [expr {$notch_y - $core_inset}]] {
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
    -offset [expr {$bottom + 1.35}] -number_of_straps [expr {int(($top - $bottom - 2.7) / $m6_strap_pitch) + 1}]
}

add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset 5.4
# The rails alternate every half pitch on M8 and M9, so a bump pad of 16 um covers three straps of its own rail.
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 6.25 \
  -spacing [expr {$m8_strap_pitch / 2.0 - $m8_strap_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset 6.25 \
  -spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts between M6 and M7 and between M8 and M9 are spread to the deck's spacing. The channel rows' stacks
# from M2 to M7 get an 80 nm cut pitch too, because at the default pitch their V6 cuts stand closer than 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partitions -macro -cells fpd_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# PROFILE SRAMS
# The core's M5 straps, 10.8 um apart, land on each SRAM's M4 supply pins only once or twice. The SRAMs get
# their own M5 straps every 2.16 um instead, joined up to the SE block's M6 straps. They start 1 um inside the
# west edge to keep their M4 landings clear of the signal pins there.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -failed_via_report $out_dir/failed_vias.txt
