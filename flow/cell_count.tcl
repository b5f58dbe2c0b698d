# CELL COUNT
# Physical cells (taps, fill) are left out. Logic counts every standard cell but buffers and inverters.
proc write_cell_count {path} {
  set total 0
  set buffers 0
  set registers 0
  set scan_registers 0
  set slvt 0
  set macros 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
      continue
    }
    incr total
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(BUF|INV|HB)} $name]} {
      incr buffers
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      incr registers
    }
    if {[string match SDF* $name]} {
      incr scan_registers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set channel [open $path w]
  puts $channel "cells $total"
  puts $channel "logic_cells [expr {$total - $buffers}]"
  puts $channel "buffers $buffers"
  puts $channel "registers $registers"
  puts $channel "scan_registers $scan_registers"
  puts $channel "slvt_pct [format %.1f [expr {$total ? 100.0 * $slvt / $total : 0}]]"
  puts $channel "cell_area_um2 [format %.1f $area]"
  puts $channel "macros $macros"
  close $channel
  puts "cells $total, logic [expr {$total - $buffers}], registers $registers, scan $scan_registers, SLVT $slvt"
}
