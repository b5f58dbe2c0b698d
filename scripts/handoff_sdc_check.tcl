set level $::env(HANDOFF_LEVEL)
set netlist $::env(HANDOFF_NETLIST)
set handoff_sdc $::env(HANDOFF_SDC)
set read_sdc_copy $::env(HANDOFF_READ)

# LIBRARIES AND ABSTRACTS
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEF) {
  read_lef $lef
}

# NETLIST
read_verilog $netlist
link_design $level

# HAND-OFF SDC
puts "HANDOFF SDC READ BEGIN"
read_sdc $handoff_sdc
puts "HANDOFF SDC READ END"
foreach name {at_mean_arrival mean_clock_arrival} {
  if {[info commands $name] ne ""} {
    puts "HANDOFF SDC DEFINES $name"
  }
}
if {[namespace exists ::clock_arrival]} {
  puts "HANDOFF SDC DEFINES ::clock_arrival"
}
write_sdc -no_timestamp $read_sdc_copy
puts "HANDOFF SDC SESSION DONE"
