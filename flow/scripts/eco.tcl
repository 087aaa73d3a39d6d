# Routed ECO

source flow/scripts/load.tcl
source flow/scripts/vt_recover.tcl
source flow/scripts/vt_speed_up.tcl
set ::clock_tree_built 1
read_stage route "" extracted
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)

# Count what is left on the extracted parasitics
proc report_misses {label} {
  global corners
  foreach corner $corners {
    set setup [get_property [find_timing_paths -corner $corner -path_delay max] slack]
    set hold [get_property [find_timing_paths -corner $corner -path_delay min] slack]
    puts [format "eco %s at %s: setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
  }
}
report_misses before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Speed up the short setup paths by Vt
set eco_setup_margin 5
set swapped [speed_up_by_vt ss $eco_setup_margin]
puts "ECO swapped $swapped cells to SLVT"

# Remember every cell's master and place
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Repair slew on the extracted parasitics
# Scan enable is freed for this repair alone. Its fanout buffers are sized at placement, and held by case analysis
# no later repair sees them: two of them (BUFx2 and BUFx3, about 40 loads each) reached 332 ps at sign-off.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair hold with the delay cells
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -skip_pin_swap
set_dont_use [get_lib_cells $hold_cells]

# Legalize the new and resized cells alone
# Every cell that kept its master and place is locked, so that legalization moves only the others.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
global_connect

# Find the cells that were added, resized or moved
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr added
  }
}
puts "ECO added, resized or moved $added cells"

# Route again from the updated guides
# A detailed route over the old wires stopped on pins that it could not reach, so every signal wire goes and
# the router starts from the guides, which the untouched nets keep.
if {$added > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $build_dir/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
}

report_vt_share eco
write_stage eco
