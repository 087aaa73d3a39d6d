# Hold repair at the ends of short paths

# Delay the failing shift paths and tile outputs with cells of their own
# The chains are stitched by location, so a shift path can join two registers whose clocks differ by more than
# 100 ps at the fast corner, and a tile beside the LMS reaches its row sum through a short wire. repair_timing
# put its delay cells on a register's output, which also drives functional logic, or inside the LMS adder that
# the far tiles share, and those paths then missed setup by up to 130 ps, since a delay cell is three times
# slower at the slow corner. A cell in front of the scan input, or after the tile's output pin, delays only the
# short path.
proc delay_short_paths {hold_margin delay_cells rounds parasitics} {
  set scan_inputs 0
  set tile_outputs 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set failing [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      set shortfall [expr {[get_property $path slack] - $hold_margin}]
      set endpoint [get_property $path endpoint]
      set startpoint [get_property $path startpoint]
      if {[get_property $endpoint lib_pin_name] eq "SI"} {
        set key [list load [get_full_name $endpoint]]
        set pin $endpoint
      } elseif {[get_property [get_cells -of_objects $startpoint] ref_name] eq "rems_tile"} {
        set key [list driver [get_full_name $startpoint]]
        set pin $startpoint
      } else {
        continue
      }
      if {![dict exists $failing $key] || [lindex [dict get $failing $key] 1] > $shortfall} {
        dict set failing $key [list $pin $shortfall]
      }
    }
    if {[dict size $failing] == 0} {
      break
    }
    dict for {key entry} $failing {
      lassign $entry pin shortfall
      set cell [lindex $delay_cells end-1]
      foreach {candidate delay} $delay_cells {
        if {$delay >= -$shortfall} {
          set cell $candidate
          break
        }
      }
      if {[lindex $key 0] eq "load"} {
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_scan -net_name hold_scan
        incr scan_inputs
      } else {
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -buffer_name hold_tile -net_name hold_tile
        incr tile_outputs
      }
    }
    puts "Round $round: delayed [dict size $failing] short paths"
    estimate_parasitics -$parasitics
  }
  puts "Delayed $scan_inputs scan inputs and $tile_outputs tile outputs"
}
