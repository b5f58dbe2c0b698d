set level $::env(HANDOFF_LEVEL)
set step $::env(HANDOFF_STEP)
set views $::env(HANDOFF_VIEWS)
set corners {ss tt ff}

proc fail {message} {
  puts "HANDOFF READ FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

proc report {item value} {
  puts "HANDOFF READ $::level $::step $item: $value"
}

# Bit names of a port list, without the bus names that OpenSTA also lists
proc bits {names} {
  lsort [lmap name $names {
    if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
    set name
  }]
}

foreach lef $::env(HANDOFF_KIT_LEF) {
  read_lef [need_file $lef]
}

# ABSTRACT AND TIMING VIEWS
# The level's LEF and its Liberty at each corner, with only the kit's tech LEF beside them.
if {$step eq "abstract"} {
  read_lef [need_file $views/$level.lef]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || ![$master isBlock]} {
    fail "$level.lef holds no block $level"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  report size [format "%.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  set lef_pins {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    } else {
      lappend lef_pins [$term getName]
    }
  }
  set lef_pins [lsort $lef_pins]
  report "LEF pins" "[llength $lef_pins] signal, supplies [lsort $supplies]"

  foreach corner $corners {
    read_liberty [need_file $views/${level}_$corner.lib]
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      fail "${level}_$corner.lib holds no cell $level in library ${level}_$corner"
    }
    set lib_pins [bits [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]]
    if {$lib_pins ne $lef_pins} {
      set missing {}
      foreach name $lef_pins {
        if {$name ni $lib_pins} {
          lappend missing $name
        }
      }
      set extra {}
      foreach name $lib_pins {
        if {$name ni $lef_pins} {
          lappend extra $name
        }
      }
      fail "${level}_$corner.lib and $level.lef differ: only in the LEF [lrange $missing 0 9], only in the Liberty [lrange $extra 0 9]"
    }
    report "Liberty $corner" "[llength $lib_pins] pins as in the LEF"
  }
  puts "HANDOFF READ PASS $level $step"
  exit 0
}

# NETLIST
# The level's netlist linked to the kit's cells, and at the top to the partition's own views, then its
# SPEF and the hand-off SDC of the functional mode at the slow corner.
if {$step ne "netlist"} {
  fail "no step $step"
}
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty [need_file $lib]
}
foreach lef $::env(HANDOFF_CELL_LEF) {
  read_lef [need_file $lef]
}
read_verilog [need_file $views/$level.v]
link_design $level
set block [ord::get_db_block]
set instances 0
set blocks {}
foreach inst [$block getInsts] {
  incr instances
  if {[[$inst getMaster] isBlock]} {
    dict lappend blocks [[$inst getMaster] getName] [$inst getName]
  }
}
report instances $instances
dict for {name names} $blocks {
  report "block $name" [expr {[llength $names] <= 4 ? "[llength $names]: [lsort $names]" : [llength $names]}]
}
set netlist_ports [bits [lmap port [get_ports *] {get_name $port}]]
report ports [llength $netlist_ports]

read_spef [need_file $views/$level.spef]
# A driver with no load has no net to annotate, so only loaded drivers count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  fail "no annotation report: $text"
}
set unused 0
set missing {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend missing $name
  } else {
    incr unused
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers have no parasitics in $level.spef, first [lrange $missing 0 4]"
}
report "SPEF" "every loaded driver annotated, $unused drivers without a load"

read_sdc [need_file $views/$level.func.ss.sdc]
with_output_to_variable text { report_worst_slack -max -digits 1 }
report "setup WNS at SS, func, hand-off SDC" [string trim $text]
puts "HANDOFF READ PASS $level $step"
