# Top routed ECO

source flow/scripts/load.tcl
source flow/scripts/repair_top.tcl
source flow/scripts/clock_balance_top.tcl
source flow/scripts/eco_route.tcl
set ::clock_tree_built 1
set stage_start [clock seconds]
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

# Read the route's parasitics, then the constraints
# The SPEF comes from a session of its own (extract.tcl): extraction here would drop the patch rectangles of
# every wire in this database, the clock wires that the route below keeps too. The SDC counts the port delays
# from the propagated clocks, so the parasitics come first.
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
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

# Record the slack of every endpoint under a bound (ps)
proc endpoint_slacks {corner kind bound} {
  set slacks [dict create]
  foreach path [find_timing_paths -corner $corner -path_delay $kind -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $bound] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

begin_incremental_route

# Balance the tree on the extracted parasitics
# The port delays stay as read above until the final stage reads the SDC again. The balance is left out where
# the tree is built to its own plan (routed_clock_balance 0).
if {$routed_clock_balance} {
  report_clock_balance routed ss
  # One round only: an inserted buffer takes its parent net's extracted parasitics away, so in a later round that
  # net's other leaves look early. On the second pass's top the four rounds made 33, 16, 9 and 5 changes, and
  # the trigger's output registers, whose branch a split had just taken off its parasitics, got a buffer and came
  # 55 ps after the mean at sign-off. That split of late branches is no longer made.
  balance_clock ss $clock_balance_tolerance 1 extracted $clock_balance_setup_guard $clock_balance_hold_guard
  report_clock_balance balanced ss
}

# Repair setup, then hold, on the extracted parasitics
# New and changed nets have no parasitics until they are routed, so the repair sees them as short. The steps are
# repair_top_timing's, but its legalization would move every cell, and here only the changed cells move.
set hold_margin $routed_hold_margin
set slew_margin $routed_slew_margin
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}

# Keep the clock drivers as they are
# The route holds each clock net whose pins stay. A clock driver resized by the slew repair changes its pins, and
# its net was routed again (one net in run record 27), so the repair leaves every clock driver alone.
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      lappend clock_drivers [$iterm getInst]
    }
  }
}
foreach inst $clock_drivers {
  $inst setDoNotTouch 1
}
puts "Clock drivers kept from the repair: [llength $clock_drivers]"

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
delay_short_paths $hold_margin $short_path_cells $routed_short_path_rounds extracted $routed_setup_guard \
  $routed_short_path_setup_factor
repair_timing -hold -hold_margin $hold_margin -setup_margin $routed_setup_guard
set_dont_use [get_lib_cells $hold_cells]
foreach inst $clock_drivers {
  $inst setDoNotTouch 0
}
legalize_changed_cells

# Move the new hold cells to the centre of their loads
# The hold repair puts its cells beside the driver, and reads their new nets as short. On run 19's top two HB4
# cells at the scan_in[13] port then drove a 15 fF wire to a scan input in the spine, 140 ps at SS where the
# repair had counted about 60, and setup missed by 91 ps after the route. Beside its loads a hold cell drives a
# short net, and the original driver keeps the wire that it drove before the repair. A chain of new cells moves
# one cell a pass.
set hold_cell_reach 10
set grouped 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] || [[$inst getMaster] getName] ni $hold_cells} {
      continue
    }
    lassign [$inst getLocation] x y
    set loads {}
    set groups {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [lrange [$iterm getAvgXY] 1 2]
        lappend groups [[$iterm getInst] getGroup]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }

    # Put the cell in its loads' placement group
    # The input stage's region is exclusive, so legalization put a new cell of no group back outside its edge,
    # 10 to 14 um from registers inside it, in every pass (run record 32).
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "NULL" && [$inst getGroup] eq "NULL"} {
      $groups addInst $inst
      incr grouped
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
  puts "Hold cells moved beside their loads, pass $pass: $moved, $grouped put in their loads' group"
  if {$moved == 0} {
    break
  }
  legalize_changed_cells
}
global_connect

# Record the slacks that the repair left
# New nets have no parasitics until they are routed, so the repair reads them as short.
report_misses repaired
set slacks_repaired [dict create]
foreach {corner kind} {ss max ss min ff min} {
  dict set slacks_repaired $corner $kind [endpoint_slacks $corner $kind 100]
}

finish_incremental_route $build_dir/eco_drc.rpt
report_design_area
write_stage eco
check_patches $build_dir/route.def $build_dir/eco.def

# Extract the routed ECO and measure what the route changed
# The database is written first, since extraction drops the patch rectangles of the session's wires. Each
# endpoint that the repair left under 100 ps is compared. The port delays stay as read above, so the change is
# the route's alone.
extract_routed_parasitics eco
report_misses routed
foreach {corner kind} {ss max ss min ff min} {
  set repaired [dict get $slacks_repaired $corner $kind]
  set routed [endpoint_slacks $corner $kind 200]
  set losses {}
  dict for {endpoint slack} $repaired {
    set after [expr {[dict exists $routed $endpoint] ? [dict get $routed $endpoint] : 200.0}]
    lappend losses [list [expr {$slack - $after}] $endpoint $slack $after]
  }
  set losses [lsort -real -decreasing -index 0 $losses]
  set count [llength $losses]
  if {$count == 0} {
    continue
  }
  set over 0
  foreach entry $losses {
    if {[lindex $entry 0] > 10.0} {
      incr over
    }
  }
  lassign [lindex $losses 0] loss endpoint slack after
  puts [format "eco route change, %s at %s: %d endpoints, worst loss %.1f ps (%s, %+.1f to %+.1f ps), %d lose over 10 ps, 1%% over %.1f ps" \
    [expr {$kind eq "max" ? "setup" : "hold"}] $corner $count $loss $endpoint $slack $after $over \
    [lindex $losses [expr {$count / 100}] 0]]
  # The margin guards the endpoints that the repair left near it: give the route's loss on those apart, by how
  # far above the hold margin the repair left them
  if {$kind eq "min"} {
    foreach reach {2 12} {
      set near {}
      foreach entry $losses {
        if {[lindex $entry 2] < $hold_margin + $reach} {
          lappend near $entry
        }
      }
      if {[llength $near] == 0} {
        puts [format "eco route change, hold at %s, repaired under %.1f ps: 0 endpoints" $corner [expr {$hold_margin + $reach}]]
        continue
      }
      set kept [lindex [lsort -real -increasing -index 3 $near] 0]
      lassign [lindex $near 0] loss endpoint slack after
      puts [format "eco route change, hold at %s, repaired under %.1f ps: %d endpoints, worst loss %.1f ps (%s, %+.1f to %+.1f ps), least kept %+.1f ps (%s)" \
        $corner [expr {$hold_margin + $reach}] [llength $near] $loss $endpoint $slack $after \
        [lindex $kept 3] [lindex $kept 1]]
    }
  }
}

puts [format "eco time: %d s" [expr {[clock seconds] - $stage_start}]]
