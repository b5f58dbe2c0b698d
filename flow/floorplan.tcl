source flow/load.tcl
read_sdc $::env(FLOW_SDC)
source flow/cell_count.tcl

# DIE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
write_cell_count $out_dir/cells_synth.txt

# MACROS AND PINS
source flow/$level/macros.tcl
source flow/$level/pins.tcl

# TAPS
source flow/tapcells.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# POWER GRID
source flow/$level/grid.tcl

# SAVE
write_cell_count $out_dir/cells.txt
report_design_area
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
