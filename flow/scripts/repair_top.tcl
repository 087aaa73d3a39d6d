# Timing repair of the top

# Delay each failing hold path on its first wire, in front of the load that it takes
# The chains are stitched by location, so a shift path can join two registers whose clocks differ by more than
# 100 ps at the fast corner, and a tile beside the LMS reaches its row sum through a short wire. repair_timing
# put its delay cells on a register's output, which also drives functional logic, or inside the LMS adder and
# the pattern compare, which long paths share, and those paths then missed setup by up to 130 ps. A delay cell
# is about three times slower at the slow corner than at the fast one. A cell in front of the first load of
# the short path delays only the paths through that load, and it is placed only where that load's setup slack
# covers the cell's slow delay.
proc delay_short_paths {hold_margin delay_cells rounds parasitics setup_guard setup_factor} {
  set inserted 0
  set skipped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set failing [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      set shortfall [expr {[get_property $path slack] - $hold_margin}]
      set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
      set load ""
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && [get_cells -quiet -of_objects $pin] ne $start_cell} {
          set load $pin
          break
        }
      }
      if {$load eq ""} {
        continue
      }
      set key [get_full_name $load]
      if {![dict exists $failing $key] || [lindex [dict get $failing $key] 1] > $shortfall} {
        dict set failing $key [list $load $shortfall]
      }
    }
    set count 0
    dict for {key entry} $failing {
      lassign $entry pin shortfall

      # A pin can lie on paths of several groups, or on none that is constrained.
      set setup_slack ""
      foreach setup_path [find_timing_paths -through $pin -path_delay max] {
        set slack [get_property $setup_path slack]
        if {$setup_slack eq "" || $slack < $setup_slack} {
          set setup_slack $slack
        }
      }

      # Take the smallest cell that covers the shortfall, else the largest that setup can spare
      # A scan input into a tile on the routed top lacked 34.9 ps of hold with 104 ps of setup slack, which
      # the largest cell's guard refused, and it missed hold by 4.9 ps at sign-off (run record 17).
      set cell ""
      foreach {candidate candidate_delay} $delay_cells {
        if {$setup_slack ne "" && $setup_slack < $setup_factor * $candidate_delay + $setup_guard} {
          break
        }
        set cell $candidate
        if {$candidate_delay >= -$shortfall} {
          break
        }
      }
      if {$cell eq ""} {
        incr skipped
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_delay -net_name hold_wire
      incr count
    }
    if {$count == 0} {
      break
    }
    incr inserted $count
    puts "Round $round: delayed $count short paths"
    if {$parasitics ne "extracted"} {
      estimate_parasitics -$parasitics
    }
  }
  puts "Delayed $inserted short paths at their first load, skipped $skipped for setup"
}

# Repair slew and setup, then hold, and legalize
# The hold repair keeps setup_guard ps of setup slack. A delay cell is added to a path only where the path's
# setup slack exceeds setup_factor times the cell's listed delay at the fast corner plus that guard.
proc repair_top_timing {parasitics setup_guard rounds setup_factor} {
  global slew_margin setup_margin hold_margin hold_cells short_path_cells max_displacement
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use [get_lib_cells $hold_cells]
  delay_short_paths $hold_margin $short_path_cells $rounds $parasitics $setup_guard $setup_factor
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard
  set_dont_use [get_lib_cells $hold_cells]
  detailed_placement -max_displacement $max_displacement
  global_connect
}

# Least slack of the worst paths of every group
proc worst_slack {corner kind} {
  set slacks [lmap path [find_timing_paths -corner $corner -path_delay $kind] {get_property $path slack}]
  return [tcl::mathfunc::min {*}$slacks]
}
