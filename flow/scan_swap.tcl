# SCAN FLOPS
# Each plain flop becomes its scan twin of the same edge, drive and threshold, keeping its name, nets and
# placement region.
# Flops with an asynchronous reset have no twin and stay out of the chains. So do both stages of every
# synchronizer (the instances u_*_sync of the synchronizer wrapper), which keep their plain flops, so that
# no shift or capture ever lands on them.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set kept_plain 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $plain -> edge drive vt]} {
    continue
  }
  if {[regexp {(^|\.)u_[A-Za-z0-9_]*_sync\.(meta|q)\M} [$inst getName]]} {
    incr kept_plain
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped, $kept_plain synchronizer flops kept plain"
