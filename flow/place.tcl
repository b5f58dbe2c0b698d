source flow/load.tcl
read_sdc $::env(FLOW_SDC)
source flow/cell_count.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# A quick placement without timing, only to give the scan flops their places for stitching. The top stitches
# after the timing-driven placement instead: there, chains stitched early pulled the profile SRAMs' read
# registers up to 150 um from their SRAM towards their chain neighbours, and placement missed setup by up
# to 533 ps.
if {![info exists scan_stitch_after_placement]} {
  global_placement -density $place_density -skip_io
  source flow/scan_stitch.tcl
}

# TIMING-DRIVEN PLACEMENT
place_timing_driven $place_density
if {[info exists scan_stitch_after_placement]} {
  source flow/scan_stitch.tcl
}
estimate_parasitics -placement

# PORT BUFFERS
# Every port meets a buffer of its own. They are kept from the repairs, which would otherwise take some of
# them out again and leave logic at a port.
buffer_ports -inputs -outputs
set port_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set terms [$net getITerms]
  if {[llength $terms] != 1} {
    continue
  }
  set cell [[lindex $terms 0] getInst]
  if {[string match BUF* [[$cell getMaster] getName]]} {
    lappend port_buffers [$cell getName]
    # A port buffer joins the region of the logic it meets, or legalization moves it out of that region.
    foreach term [$cell getITerms] {
      set inner [$term getNet]
      if {$inner eq "NULL" || $inner eq $net || [$cell getGroup] ne "NULL"} {
        continue
      }
      foreach other [$inner getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} {
          $group addInst $cell
          break
        }
      }
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers] kept"
repair_design
detailed_placement
improve_placement

# SCAN ENABLE
# The tree is built here, so the clock tree, the router and the ECO stage start from it. Its long wires are
# repaired with the case analysis lifted, which hides the net from repair_design.
if {[info exists scan_enable_leaf_size]} {
  source flow/scan_enable_tree.tcl
  detailed_placement
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
}

# SETUP REPAIR
# The placer's own sizing stops far from the clock (-326 ps on the first partition run), and a tree built on
# that would only hide it, so setup is repaired once here and the cells legalized again.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -format full > $out_dir/timing_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $out_dir/timing_ends.txt
set channel [open $out_dir/timing.txt w]
puts $channel "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $channel "tns_ps [format %.1f [sta::total_negative_slack -max]]"
close $channel
write_cell_count $out_dir/cells.txt
report_design_area

# SAVE
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v
