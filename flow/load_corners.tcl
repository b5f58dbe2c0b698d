set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
source $::env(FLOW_HOOKS)

# CORNERS
# Setup is repaired at the slow corner and hold at both. The SRAM views serve both corners.
define_corners slow fast
foreach lib $::env(FLOW_LIBERTY) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBERTY) {
  read_liberty -corner fast $lib
}

# DESIGN
read_db $::env(FLOW_IN)/$level.odb
source flow/$level/settings.tcl
source flow/$level/route_settings.tcl

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# CELL CHOICE
set_dont_use $::env(FLOW_DONT_USE)
