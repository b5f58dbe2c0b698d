# PINS
# Every port sits on the south edge within its east 80 um, which faces the top's channel once the
# partition is placed R0 or MX.
set port_names {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    lappend port_names [$port getName]
  }
}
set_io_pin_constraint -pin_names $port_names -region bottom:$pin_edge_from-$pin_edge_to

# Ports also keep 0.3 um clear of each M5 strap, which stand half a pitch apart from the core's west edge.
set strap_excludes {}
set strap_x [expr {[lindex $core_area 0] + $m5_strap_offset}]
while {$strap_x < $die_width} {
  if {$strap_x > $pin_edge_from - 1} {
    lappend strap_excludes -exclude [format "bottom:%.3f-%.3f" [expr {$strap_x - 0.3}] [expr {$strap_x + 0.3}]]
  }
  set strap_x [expr {$strap_x + $m5_strap_pitch / 2.0}]
}
place_pins -hor_layers M4 -ver_layers $pin_layer \
  -exclude top:* -exclude left:* -exclude right:* {*}$strap_excludes \
  -min_distance 4 -min_distance_in_tracks
