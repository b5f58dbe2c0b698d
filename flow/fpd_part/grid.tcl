# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps run the full width and are the partition's supply pins, which the top's M7 straps cross. The M5
# straps stop at the core edge, clear of the M5 ports on the south edge.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset 1.35 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins run along M4 and are joined where the M5 straps cross them. Those landings stand under
# the whole strap, so the floorplan stops if a strap comes within the clearance of an SRAM's signal pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_from {}
  set pin_to {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pin_from [expr {[[$iterm getBBox] xMin] / double($dbu)}]
      lappend pin_to [expr {[[$iterm getBBox] xMax] / double($dbu)}]
    }
  }
  set pin_from [tcl::mathfunc::min {*}$pin_from]
  set pin_to [tcl::mathfunc::max {*}$pin_to]
  for {set strap_x [expr {[lindex $core_area 0] + $m5_strap_offset}]} {$strap_x < [lindex $core_area 2]} \
      {set strap_x [expr {$strap_x + $m5_strap_pitch / 2.0}]} {
    set gap [expr {max($pin_from - $strap_x, $strap_x - $pin_to) - $m5_strap_width / 2}]
    if {$gap < $sram_pin_clearance} {
      error [format "M5 strap at x = %.3f stands %.3f um from the signal pins of %s" $strap_x $gap [$inst getName]]
    }
  }
}
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
