# LAYOUT PICTURE
foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
  read_lef $::env(FLOW_BLOCK_LEF)
}
read_def $::env(FLOW_PICTURE_DEF)
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_PICTURE_PNG)
