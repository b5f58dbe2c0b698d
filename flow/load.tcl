set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
source $::env(FLOW_HOOKS)

# LIBRARIES
foreach lib $::env(FLOW_LIBERTY) {
  read_liberty $lib
}

# DESIGN
# A stage starts from the database of the stage before it, or from the LEF views and the netlist.
if {[info exists ::env(FLOW_IN)]} {
  read_db $::env(FLOW_IN)/$level.odb
} else {
  foreach lef $::env(FLOW_LEF) {
    read_lef $lef
  }
  if {[info exists ::env(FLOW_BLOCK_LEF)]} {
    read_lef $::env(FLOW_BLOCK_LEF)
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
}
source flow/$level/settings.tcl

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets are estimated on M5, where the tree is routed, not on the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# CELL CHOICE
set_dont_use $::env(FLOW_DONT_USE)
