source flow/load.tcl
source flow/cell_count.tcl

# FILL
# Fillers only: decap cells placed after routing can break spacing to the wires. Each threshold has its own,
# to match the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# SUPPLY PINS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ROUTER CHECK
set_routing_layers -signal $signal_layers -clock $clock_layers
check_routing $out_dir/drc.rpt
set violations 0
if {[file exists $out_dir/drc.rpt]} {
  set report [open $out_dir/drc.rpt r]
  foreach line [split [read $report] \n] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
set channel [open $out_dir/drc.txt w]
puts $channel "drc_violations $violations"
close $channel
puts "router DRC violations: $violations"

# SAVE
write_cell_count $out_dir/cells.txt
report_design_area
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
if {[info exists supply_pin_length]} {
  puts [exec python3 scripts/lef_pin_rows.py $out_dir/$level.lef --layer $supply_pin_layer --length $supply_pin_length]
}
# The abstract blocks the whole bounding box; an L-shaped top keeps its notch free for the integrator.
puts [exec python3 scripts/lef_outline.py $out_dir/$level.lef $out_dir/$level.def]

# PARASITICS
# OpenROAD's extraction of the routed DEF (flow/rcx_extract.tcl), as sign-off extracts it. The router's own
# extraction read the top's clock trunk up to 18 ps early, which the flat timing and the views then carried.
# The platform's extraction rules hold one model, so one SPEF serves every corner.
set ::env(FLOW_RCX_DEF) $out_dir/$level.def
set ::env(FLOW_RCX_SPEF) $out_dir/$level.spef
if {[catch {exec openroad -no_splash -exit -threads 8 flow/rcx_extract.tcl > $out_dir/rcx.log 2>@1} message]} {
  error "extraction in OpenROAD failed (see $out_dir/rcx.log): $message"
}
if {![file exists $out_dir/$level.spef] || [file size $out_dir/$level.spef] == 0} {
  error "extraction in OpenROAD wrote no SPEF (see $out_dir/rcx.log)"
}

# TIMING CONSTRAINTS FOR THE VIEWS
# The views are written without set_driving_cell, whose driver would otherwise count in every arc of the model.
set source_sdc [open $::env(FLOW_SDC) r]
set view_sdc [open $out_dir/view.sdc w]
foreach line [split [read $source_sdc] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
