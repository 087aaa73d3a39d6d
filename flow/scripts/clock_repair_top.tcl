# Clock tree repair of the top
#
# The tree builder leaves long unbuffered branch wires at the top, since its branch points fall on tiles and are
# legalized into the nearest channel, the spine or an end zone. On the placed database of run 18 such wires
# reached leaf buffers with up to 135 ps of estimated slew at SS, and one pass-through register that the builder
# had hung directly on a branch saw 159 ps at TT on the routed top, against the 60 ps allowed.

# Find where a clock pin's buffered net begins
# Returns the first driver above the pin that is not a buffer, or the port's net.
proc clock_source {pin} {
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [get_full_name $net]
    }
    set inst [$driver instance]
    if {![string match BUF* [get_property $inst ref_name]]} {
      return [get_full_name $driver]
    }
    set pin [get_pins [get_full_name $inst]/A]
  }
}

# Find a pin's location (um)
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "[get_full_name $pin] has no location"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Count the buffers among a net's loads
proc buffer_loads {net} {
  set count 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match BUF* [get_property [$pin instance] ref_name]]} {
      incr count
    }
  }
  return $count
}

# Move registers from branch nets to the nearest leaf
# A register that the builder left on a net that also drives buffers, further than the reach from its
# driver, joins the leaf net of the nearest register with the same clock source. It then shares its
# neighbours' insertion delay instead of one a buffer stage shorter behind a long branch wire.
proc move_stray_sinks {reach} {
  set leaf_pins {}
  set strays {}
  foreach pin [lsort -command compare_names [all_registers -clock_pins]] {
    if {[get_property [$pin instance] ref_name] eq "rems_tile"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    if {[buffer_loads $net] == 0} {
      lappend leaf_pins [list $pin [pin_location $pin] [clock_source $pin]]
    } elseif {[manhattan [pin_location $pin] [pin_location $driver]] > $reach} {
      lappend strays $pin
    }
  }
  foreach pin $strays {
    set location [pin_location $pin]
    set source [clock_source $pin]
    set nearest ""
    set nearest_distance $reach
    foreach entry $leaf_pins {
      lassign $entry leaf_pin leaf_location leaf_source
      set distance [manhattan $location $leaf_location]
      if {$leaf_source eq $source && $distance < $nearest_distance} {
        set nearest $leaf_pin
        set nearest_distance $distance
      }
    }
    set old_net [get_nets -of_objects $pin]
    if {$nearest eq ""} {
      puts "Clock repair: [get_full_name $pin] stays on [get_full_name $old_net], no leaf within $reach um"
      continue
    }
    set new_net [get_nets -of_objects $nearest]
    disconnect_pin $old_net $pin
    connect_pin $new_net $pin
    puts [format "Clock repair: %s moved from %s to %s (%.1f um)" [get_full_name $pin] [get_full_name $old_net] \
      [get_full_name $new_net] $nearest_distance]
  }
  puts "Clock repair: [llength $strays] registers on branch nets"
}

# Tap late far leaves from an earlier branch
# The tree's branch points follow a grid that the end zones' registers dominate, so the clusters at the centre
# of the spine hang at the end of long branches. On run 19's top the leaves of the slot-valid registers there
# hung 144 um from their level-4 branch buffer, and an input register among them came 62 ps after the mean at
# global route. A leaf buffer of the register tree whose input is clocked more than the tolerance after the
# median of the leaves, and lies further than the reach from its driver, is tapped from the nearest earlier
# branch net of the same tree within the reach. Buffers beside it then bring it back to the median, one at a
# time, and the balance that follows evens out the rest.
proc tap_late_leaves {tree corner reach tolerance buffer_cell} {
  set leaves [lsort -command compare_names [get_cells -quiet clkbuf_leaf_*_$tree]]
  if {[llength $leaves] == 0} {
    error "no leaf buffers of $tree"
  }
  set arrivals {}
  foreach leaf $leaves {
    lappend arrivals [clock_arrival [get_pins [get_full_name $leaf]/A] $corner]
  }
  set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  puts [format "Clock repair: median arrival at the %d leaf buffers of %s %.1f ps at %s" [llength $leaves] $tree \
    $target $corner]

  set branches {}
  foreach net [get_nets -quiet clknet_*_$tree] {
    if {[string match clknet_leaf_* [get_full_name $net]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      lappend branches [list $net [pin_location $driver] [clock_arrival $driver $corner]]
    }
  }

  set tapped 0
  foreach leaf $leaves arrival $arrivals {
    set input [get_pins [get_full_name $leaf]/A]
    set old_net [get_nets -of_objects $input]
    set driver [get_pins -quiet -of_objects $old_net -filter "direction == output"]
    set location [pin_location $input]
    if {$arrival <= $target + $tolerance || [manhattan $location [pin_location $driver]] <= $reach} {
      continue
    }
    set nearest ""
    set nearest_distance $reach
    foreach entry $branches {
      lassign $entry net branch_location branch_arrival
      set distance [manhattan $location $branch_location]
      if {$branch_arrival < $target - $tolerance && $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      puts [format "Clock repair: %s stays %+.1f ps from the median, no earlier branch within %s um" \
        [get_full_name $leaf] [expr {$arrival - $target}] $reach]
      continue
    }
    disconnect_pin $old_net $input
    connect_pin $nearest $input
    set buffers 0
    while 1 {
      estimate_parasitics -placement
      set new_arrival [clock_arrival $input $corner]
      if {$new_arrival >= $target - $tolerance / 2 || $buffers >= 16} {
        break
      }
      insert_buffer -buffer_cell $buffer_cell -load_pins $input -location $location \
        -buffer_name clock_tap -net_name clock_tap_net
      incr buffers
      foreach inst [get_cells -quiet clock_tap*] {
        [[[sta::sta_to_db_inst $inst] findITerm Y] getNet] setSigType CLOCK
      }
    }
    incr tapped
    puts [format "Clock repair: %s tapped from %s (%.1f um) through %d buffers, %+.1f ps from the median, was %+.1f" \
      [get_full_name $leaf] [get_full_name $nearest] $nearest_distance $buffers [expr {$new_arrival - $target}] \
      [expr {$arrival - $target}]]
  }
  puts "Clock repair: $tapped late leaf buffers tapped from an earlier branch"
}

proc compare_names {a b} {
  return [string compare [get_full_name $a] [get_full_name $b]]
}

# Put repeaters on slow clock nets
# Loads further than the reach from the driver are grouped around the furthest one, and each group gets a
# buffer at its centre, or half way to a lone load. Each round estimates the wires again, so a long branch can
# take a repeater a round.
proc repeat_clock_nets {slew_limit reach buffer_cell rounds} {
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set nets {}
    foreach db_net [[ord::get_db_block] getNets] {
      if {[$db_net getSigType] eq "CLOCK"} {
        lappend nets [$db_net getName]
      }
    }
    set changes 0
    foreach name [lsort $nets] {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set driver_location [pin_location $driver]

      # Find the slow net's far loads
      set worst 0.0
      set far {}
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
        }
        set location [pin_location $pin]
        set distance [manhattan $location $driver_location]
        if {$distance > $reach} {
          lappend far [list $pin $location $distance]
        }
      }
      if {$worst <= $slew_limit} {
        continue
      }
      if {[llength $far] == 0} {
        puts [format "Clock repair: %s has %.1f ps of slew within %s um of its driver" $name $worst $reach]
        continue
      }

      # Group the far loads and buffer each group
      set far [lsort -real -decreasing -index 2 $far]
      while {[llength $far] > 0} {
        set seed [lindex $far 0 1]
        set group {}
        set rest {}
        foreach entry $far {
          if {[manhattan [lindex $entry 1] $seed] <= $reach} {
            lappend group $entry
          } else {
            lappend rest $entry
          }
        }
        set far $rest
        if {[llength $group] == 1} {
          lassign [lindex $group 0 1] x y
          set x [expr {([lindex $driver_location 0] + $x) / 2}]
          set y [expr {([lindex $driver_location 1] + $y) / 2}]
        } else {
          set x 0.0
          set y 0.0
          foreach entry $group {
            set x [expr {$x + [lindex $entry 1 0] / [llength $group]}]
            set y [expr {$y + [lindex $entry 1 1] / [llength $group]}]
          }
        }
        set before [llength [get_cells -quiet clock_repeater*]]
        insert_buffer -buffer_cell $buffer_cell -load_pins [lmap entry $group {lindex $entry 0}] \
          -location [list $x $y] -buffer_name clock_repeater -net_name clock_repeater_net
        if {[llength [get_cells -quiet clock_repeater*]] != $before + 1} {
          error "no repeater was inserted on $name"
        }
        puts [format "Clock repair: %s, %.1f ps, repeater for %d loads at (%.1f, %.1f)" $name $worst \
          [llength $group] $x $y]
        incr changes
      }
    }
    foreach inst [get_cells -quiet clock_repeater*] {
      [[[sta::sta_to_db_inst $inst] findITerm Y] getNet] setSigType CLOCK
    }
    incr inserted $changes
    puts "Clock repair round $round: $changes repeaters"
    if {$changes == 0} {
      break
    }
  }
  puts "Clock repair: $inserted repeaters inserted"
}
