# Top routed ECO

source flow/scripts/load.tcl
source flow/scripts/repair_top.tcl
source flow/scripts/clock_balance_top.tcl
set ::clock_tree_built 1
read_db $build_dir/route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)

# Rename each net that shares its name with an instance
# The delay cells and their nets were given the same name. In the SPEF an inner node of such a net (name:20)
# then reads as a pin of the instance, and STA drops it (STA-1652).
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Renamed $renamed nets"

# Extract, then read the constraints
# The SDC counts the port delays from the propagated clocks, so the parasitics come first.
extract_routed_parasitics route
read_sdc flow/constraints/${level}_func.sdc

# Leave scan enable free, but time nothing from it
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Count what is left on the extracted parasitics
proc report_misses {label} {
  global corners
  foreach corner $corners {
    puts [format "eco %s at %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
}
report_misses before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Balance the tree on the extracted parasitics
# The port delays stay as read above until the final stage reads the SDC again.
report_clock_balance routed ss
# One round only: an inserted buffer takes its parent net's extracted parasitics away, so in a later round that
# net's other leaves look early. On the second pass's top the four rounds made 33, 16, 9 and 5 changes, and the
# trigger's output registers, whose branch a split had just taken off its parasitics, got a buffer and came 55 ps
# after the mean at sign-off. That split of late branches is no longer made.
balance_clock ss $clock_balance_tolerance 1 extracted $clock_balance_setup_guard $clock_balance_hold_guard
report_clock_balance balanced ss

# Repair setup, then hold, on the extracted parasitics
# New and changed nets have no parasitics until they are routed, so the repair sees them as short.
set hold_margin $routed_hold_margin
set slew_margin $routed_slew_margin
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}
repair_top_timing extracted $routed_setup_guard $routed_short_path_rounds $routed_short_path_setup_factor

# Move the new hold cells to the centre of their loads
# The hold repair puts its cells beside the driver, and reads their new nets as short. On run 19's top two HB4
# cells at the scan_in[13] port then drove a 15 fF wire to a scan input in the spine, 140 ps at SS where the
# repair had counted about 60, and setup missed by 91 ps after the route. Beside its loads a hold cell drives a
# short net, and the original driver keeps the wire that it drove before the repair. A chain of new cells moves
# one cell a pass.
set hold_cell_reach 10
for {set pass 1} {$pass <= 8} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] || [[$inst getMaster] getName] ni $hold_cells} {
      continue
    }
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [lrange [$iterm getAvgXY] 1 2]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    if {[ord::dbu_to_microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] > $hold_cell_reach} {
      $inst setLocation $centre_x $centre_y
      incr moved
    }
  }
  puts "Hold cells moved beside their loads, pass $pass: $moved"
  if {$moved == 0} {
    break
  }
  detailed_placement -max_displacement $max_displacement
}

# Route every signal again
# The incremental global route stops on GRT-0229 at the top, so the ECO routes afresh from a new global route,
# and legalization may move routed cells.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/congestion_eco.rpt -verbose
detailed_route -output_drc $build_dir/eco_drc.rpt -drc_report_iter_step 5 -verbose 1

report_design_area
write_stage eco
