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
place_pins -hor_layers M4 -ver_layers $pin_layer \
  -exclude top:* -exclude left:* -exclude right:* \
  -min_distance 4 -min_distance_in_tracks
