# READY HOLD ON BRANCHES
# Every register behind rpt_tready sees the input through a long path, which binds setup at the slow corner,
# and a short one, which binds hold at the fast corner. A delay cell at the register pin delays both, and the
# repairs put one there because the cone's shared nets are kept from them. Here each register that misses hold
# on the input gets its delay cell on the first gate input of its short path that its long path does not pass,
# so only the short path is delayed.
proc path_pins {path_end} {
  return [lmap point [get_property $path_end points] {get_full_name [get_property $point pin]}]
}

proc ready_hold_branches {margin buffer_cell rounds refresh} {
  set block [ord::get_db_block]
  set registers [get_fanout -from [get_ports rpt_tready] -endpoints_only -only_cells]
  set inserted 0
  set unmended {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set added 0
    set unmended {}
    foreach register $registers {
      set name [get_full_name $register]
      set data_pin [get_pins -quiet $name/D]
      if {$data_pin eq ""} {
        continue
      }
      set hold_path [lindex [find_timing_paths -from [get_ports rpt_tready] -to $data_pin -path_delay min \
        -scenes fast] 0]
      if {$hold_path eq "" || [get_property $hold_path slack] >= $margin} {
        continue
      }
      set setup_path [lindex [find_timing_paths -from [get_ports rpt_tready] -to $data_pin -path_delay max \
        -scenes slow] 0]
      set long_pins [expr {$setup_path eq "" ? {} : [path_pins $setup_path]}]
      set branch ""
      foreach pin_name [lreverse [path_pins $hold_path]] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
          continue
        }
        if {[get_full_name [get_cells -of_objects $pin]] eq $name} {
          continue
        }
        if {$pin_name ni $long_pins} {
          set branch $pin_name
          break
        }
      }
      if {$branch eq ""} {
        lappend unmended $name
        continue
      }
      # The cone's nets are kept from the repairs; the new branch net is kept as well.
      set cell_name [get_full_name [get_cells -of_objects [get_pins $branch]]]
      set inst [$block findInst $cell_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
      }
      set term [$inst findITerm [file tail $branch]]
      [$term getNet] setDoNotTouch 0
      set net [$term getNet]
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $branch] -buffer_name ready_hold \
        -net_name ready_hold_net
      $net setDoNotTouch 1
      [$term getNet] setDoNotTouch 1
      incr added
    }
    incr inserted $added
    if {$added == 0} {
      break
    }
    detailed_placement
    eval $refresh
  }
  puts "rpt_tready hold on branches: $inserted delay cells, [llength $unmended] registers whose short path has no branch of its own"
  return $inserted
}
