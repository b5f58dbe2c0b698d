# LISTED CLOCK SPLITS AND HOLD PADS (not part of the flow)
# The top's ECO stage at commit b3600eb ran these two steps ahead of its first extraction, with the names that
# its route settings gave for the tree of that layout alone:
#   set clock_split_buffer BUFx6f_ASAP7_75t_R
#   set clock_splits {{wire4246 clkbuf_7_2_0_clk_core 265.0 416.0}}
#   set hold_pad_buffer BUFx2_ASAP7_75t_R
#   set hold_pads {{u_fh_rx.in_valid$_DFF_P_} {u_fh_rx.in_data[13]$_DFF_P_} {u_fh_rx.in_data[34]$_DFF_P_}}
# The clock tree stage now takes the partition bus stations' leaves to the mean, and the ECO stage balances the
# port registers on OpenROAD's extraction, so the flow finds what it changes and no longer names cells. The
# file stays for that layout: sourced from flow/eco.tcl at the place of its VIA RESISTANCE section's end, with
# the settings above, it rebuilds the ECO stage of b3600eb. Neither the build nor CI sources it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# CLOCK WIRE SPLITS
# Each listed clock net from a driver to a load gets a buffer at the given place, ahead of the extraction.
# Sign-off's extraction reads such a long wire later than the router's, and the registers behind it then miss
# at sign-off where the router's timer sees them meet. The second pass finds the buffer in place.
if {![info exists clock_splits]} {
  set clock_splits {}
}
set split_index 0
set inserted 0
foreach split $clock_splits {
  lassign $split driver_name load_name x y
  set buffer_name clkbuf_split_$split_index
  set net_name clknet_split_$split_index
  incr split_index
  if {[$block findInst $buffer_name] ne "NULL"} {
    continue
  }
  incr inserted
  set driver [$block findInst $driver_name]
  set load [$block findInst $load_name]
  if {$driver eq "NULL" || $load eq "NULL"} {
    error "clock split: no instance $driver_name or $load_name"
  }
  set net [[$driver findITerm Y] getNet]
  if {[[$load findITerm A] getNet] ne $net} {
    error "clock split: $driver_name does not drive $load_name"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_split_buffer] $buffer_name]
  set new_net [odb::dbNet_create $block $net_name]
  $new_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$load findITerm A] disconnect
  [$load findITerm A] connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}

# HOLD PADS
# Each listed register gets one buffer in front of its D pin, for hold that sign-off reads short where the
# router's timer reads it met. The second pass finds the buffer in place.
if {![info exists hold_pads]} {
  set hold_pads {}
}
set pad_index 0
foreach register_name $hold_pads {
  set buffer_name hold_pad_$pad_index
  set net_name hold_pad_net_$pad_index
  incr pad_index
  if {[$block findInst $buffer_name] ne "NULL"} {
    continue
  }
  incr inserted
  set register [$block findInst $register_name]
  if {$register eq "NULL"} {
    set register [$block findInst [string map {[ \\[ ] \\]} $register_name]]
  }
  if {$register eq "NULL"} {
    error "hold pad: no instance $register_name"
  }
  set data [$register findITerm D]
  set net [$data getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_pad_buffer] $buffer_name]
  set new_net [odb::dbNet_create $block $net_name]
  $data disconnect
  $data connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
}

if {$inserted > 0} {
  global_connect
  detailed_placement
}

