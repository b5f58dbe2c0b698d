set level $::env(FLAT_LEVEL)
set database $::env(FLAT_DB)
set spef $::env(FLAT_SPEF)
set method $::env(FLAT_METHOD)

proc fail {message} {
  puts "FLAT PARASITICS FAIL: $message"
  exit 1
}

if {![file isfile $database]} {
  fail "$database is missing"
}
if {$method ni {extract estimate}} {
  fail "method $method is neither extract nor estimate"
}

# LIBRARIES
foreach lib $::env(FLAT_LIBERTY) {
  if {![file isfile $lib]} {
    fail "$lib is missing"
  }
  read_liberty $lib
}

# DESIGN
read_db $database
file mkdir [file dirname $spef]
file delete -force $spef

# PARASITICS
# The platform's extraction rules hold a single model, so one SPEF serves the slow and the fast corner.
if {$method eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
}

if {![file isfile $spef] || [file size $spef] == 0} {
  fail "no SPEF written for $level"
}

# NETLIST
# A stage that saves no netlist is timed from one written here, from the same database as its parasitics.
if {[info exists ::env(FLAT_NETLIST)] && $::env(FLAT_NETLIST) ne ""} {
  write_verilog $::env(FLAT_NETLIST)
}
puts "wrote $spef ($method, [file size $spef] bytes)"
