# Top setup repair by Vt on the routed database

source flow/scripts/load.tcl
source flow/scripts/vt_recover.tcl
source flow/scripts/vt_speed_up.tcl
set ::clock_tree_built 1
read_stage eco "" extracted
set block [ord::get_db_block]

# Free SLVT for the swap
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Time the shift paths too
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Report setup at SS and hold at both corners
source flow/scripts/repair_top.tcl
proc report_slack {label} {
  puts [format "vt_swap %s: setup at ss %.1f ps, hold at ss %.1f ps, hold at ff %.1f ps" $label \
    [worst_slack ss max] [worst_slack ss min] [worst_slack ff min]]
}
report_slack before

# Remember each cell's master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Swap by Vt and extract again until no path is short
# Only footprint-equal swaps are made, so the wires stay as routed. The delay cells that the ECO placed for hold
# are swapped like any other cell, and the hold check below undoes what hold cannot spare.
for {set round 1} {$round <= 4} {incr round} {
  set swapped [speed_up_by_vt ss $vt_swap_setup_margin]
  puts "vt_swap round $round: $swapped cells to SLVT"
  if {$swapped == 0} break
  extract_routed_parasitics vt_swap
  report_slack "round $round"
}

# Swap the drivers of slow transitions to SLVT
# The ECO's fresh route can take a net over the slew limit after its repair: a broadcast trunk buffer's input read
# 327.8 ps at SS against 320 ps at sign-off (run record 18). The SLVT flavour drives the same wires harder. Pins
# over 300 ps count, so that the sign-off's own extraction has margin.
set vt_swap_slew_limit 300
set drivers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $vt_swap_slew_limit} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict set drivers [[$driver getInst] getName] $slew
      }
    }
  }
}
set faster 0
dict for {name slew} $drivers {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_L $master] && [llength [get_lib_cells -quiet */[string range $master 0 end-1]SL]] > 0} {
    replace_cell $cell [string range $master 0 end-1]SL
    incr faster
    puts [format "vt_swap slew: %s (%s) to SLVT, %.1f ps at a load" $name $master $slew]
  } else {
    puts [format "vt_swap slew: %s (%s) kept, %.1f ps at a load" $name $master $slew]
  }
}
puts [format "vt_swap slew: %d drivers of pins over %.0f ps, %d swapped to SLVT" [dict size $drivers] \
  $vt_swap_slew_limit $faster]
if {$faster > 0} {
  extract_routed_parasitics vt_swap
  report_slack "slew"
}

# Undo the swaps on paths that lose hold
# An SLVT cell is faster at FF too. Each swapped cell on a path below the hold margin at either corner returns
# to its routed master, and hold is timed again.
for {set pass 1} {$pass <= 10} {incr pass} {
  set restored 0
  foreach corner {ss ff} {
    foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $vt_swap_hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {![dict exists $masters $name]} continue
        set routed [dict get $masters $name]
        if {[get_property $cell ref_name] ne $routed} {
          replace_cell $cell $routed
          incr restored
        }
      }
    }
  }
  puts "vt_swap hold pass $pass: $restored cells restored"
  if {$restored == 0} break
  extract_routed_parasitics vt_swap
}
report_slack after

# List the swaps
# Extraction drops the router's patches from the database, so this session writes no database. The list is
# applied to the routed database in a session of its own.
set list [open $build_dir/vt_swap.txt w]
foreach inst [$block getInsts] {
  puts $list [list [$inst getName] [[$inst getMaster] getName]]
}
close $list
report_vt_share vt_swap
