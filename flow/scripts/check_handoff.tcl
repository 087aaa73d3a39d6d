# Hand-off views read back

set level $::env(LEVEL)
set folder $::env(HANDOFF_DIR)
set mode $::env(MODE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
  global failures level
  incr failures
  puts "FAIL $level: $message"
}

# Run a command and return what it printed
proc captured {command} {
  utl::redirectStringBegin
  set status [catch {uplevel 1 $command} error]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$status} {
    error $error
  }
  return $text
}

# Check the abstract and both timing models
if {$mode eq "views"} {
  source flow/$level/settings.tcl
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $folder/$level.lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$level.lef holds no macro $level"
    exit 1
  }

  # Count the pins by use
  set signal_pins {}
  set supply_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supply_pins [$term getName]
    } else {
      lappend signal_pins [$term getName]
    }
  }
  puts "check $level: LEF class [$master getType], [llength $signal_pins] signal pins, supply pins [lsort $supply_pins]"
  if {[$master getType] ne "BLOCK"} {
    fail "$level.lef is of class [$master getType], not BLOCK"
  }
  if {[lsort $supply_pins] ne {VDD VSS}} {
    fail "$level.lef has the supply pins {$supply_pins}, not VDD and VSS"
  }

  # Require an obstruction on every routing layer that the level uses
  set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  set highest [string range [lindex [split $signal_layers -] end] 1 end]
  puts "check $level: LEF obstructions on $blocked"
  for {set index 1} {$index <= $highest} {incr index} {
    if {"M$index" ni $blocked} {
      fail "$level.lef leaves M$index open over the block"
    }
  }

  # Read both models and compare their pins with the LEF
  define_corners ss ff
  foreach corner {ss ff} {
    read_liberty -corner $corner $folder/${level}_$corner.lib
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      fail "${level}_$corner.lib holds no cell $level"
      continue
    }
    set lib_pins [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] {get_full_name $pin}]
    set lib_pins [lmap pin $lib_pins {lindex [split $pin /] end}]
    foreach pin $signal_pins {
      if {$pin ni $lib_pins} {
        lappend missing $pin
      }
    }
    puts "check $level: ${level}_$corner.lib cell $level, [llength $lib_pins] pins listed"
    if {[info exists missing]} {
      fail "${level}_$corner.lib lacks [llength $missing] LEF pins, [lrange $missing 0 4]"
      unset missing
    }
  }
  if {$failures} {
    puts "check: FAIL $level views, $failures failures"
    exit 1
  }
  puts "check $level: views read back"
  exit
}

# Read the netlist with the cells and the tile's views at both corners
set ::env(CORNERS) "ss ff"
source flow/scripts/load.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
if {[info exists block_libraries]} {
  read_lef $tile_views/rems_tile.lef
}
read_verilog $folder/$level.v
link_design $level
set block [ord::get_db_block]
puts "check $level: netlist [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Read the parasitics of each corner
foreach corner {ss ff} {
  read_spef -corner $corner $folder/${level}_$corner.spef
}

# Require parasitics on every driven net
# Drivers without a load are not counted: the clock tree's dummy loads, a few tie cells that synthesis left and
# the unread inputs.
set listed ""
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "the parasitic annotation report has no count of unannotated drivers"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> pin]} {
    continue
  }
  set driver [get_pins -quiet $pin]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $pin]
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $pin
  }
}
puts "check $level: [llength $unannotated] drivers of a net without parasitics ($listed listed, the others drive no load)"
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] drivers have no parasitics in the SPEF, [lrange $unannotated 0 4]"
}

# Read the constraints of the mode without the sign-off helper
set constraints [captured {read_sdc $folder/${level}_$mode.sdc}]
if {[regexp -line {^(\[WARNING|\[ERROR|Warning|Error).*$} $constraints line]} {
  fail "${level}_$mode.sdc does not read cleanly: $line"
}
if {[llength [all_clocks]] == 0} {
  fail "${level}_$mode.sdc defines no clock"
}

# Compare the timing figures with those of the final database and the flow's constraints
source flow/scripts/handoff_figures.tcl
set figures [handoff_figures]
puts "check $level $mode: $figures"
set recorded_file $::env(FIGURES_DIR)/${level}_$mode.figures
if {![file exists $recorded_file]} {
  fail "$recorded_file is missing, so the figures can't be compared"
} else {
  set in [open $recorded_file]
  set recorded [string trim [read $in]]
  close $in
  puts "check $level $mode: database gave $recorded"
  if {$figures ne $recorded} {
    fail "the views give $figures, the database gave $recorded"
  }
}

if {$failures} {
  puts "check: FAIL $level $mode, $failures failures"
  exit 1
}
puts "check $level $mode: netlist, parasitics and constraints read back"
