# Clock balance of the top
#
# The tree builder balances the top's tree coarsely: on the routed top of run record 10 the core clock reached
# the top's registers between 36 ps before and 89 ps after their mean at SS. The pass-through output registers
# on the east edge and the trigger's registers sat up to 70 ps late behind leaf buffers that share one
# branch with long wires, while the tiles' registers came 4 to 54 ps early. The sign-off holds each port register
# within 5% of the period (45.2 ps) of the mean, and flat timing counts port budgets from the mean of all
# registers, tiles' included. These procedures delay early leaf buffers and tile clock pins toward the mean of
# the top's registers after the tree is built and again on the routed database. Each delay raises the mean a
# little, which brings the late leaves closer to it too.

# Read a tile's insertion delay at one corner (ps)
# The tile's view states the latency from its clock pin to its registers as max_clock_tree_path.
proc tile_insertion {corner} {
  global block_libraries
  set file [open [dict get $block_libraries $corner]]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> latency]} {
    error "[dict get $block_libraries $corner] states no insertion delay"
  }
  return $latency
}

# Find the latest clock arrival at a pin (ps)
proc clock_arrival {pin corner} {
  sta::find_timing_cmd 0
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner " [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clock arrives at [get_full_name $pin] at $corner"
  }
  return $latest
}

# Clock pins of the top's own registers on clk
proc top_register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne "rems_tile"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Group the top's registers by the leaf buffer that clocks them
# Returns a dict from the leaf buffer's name to a list of {mean arrival, register count} and the mean of all.
proc clock_leaves {corner} {
  set arrivals [dict create]
  set total 0.0
  set count 0
  foreach pin [top_register_clock_pins] {
    set arrival [clock_arrival $pin $corner]
    set total [expr {$total + $arrival}]
    incr count
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set leaf [get_full_name [$driver instance]]
    dict lappend arrivals $leaf $arrival
  }
  if {$count == 0} {
    error "no register is clocked by clk"
  }
  set leaves [dict create]
  dict for {leaf values} $arrivals {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set leaves $leaf [list [expr {$sum / [llength $values]}] [llength $values]]
  }
  return [list $leaves [expr {$total / $count}]]
}

# Tell whether a buffer drives register clock pins and nothing else
# A repair buffer that drives other buffers and also a register directly is no leaf: delaying it delays its
# whole branch.
proc drives_only_registers {name} {
  set net [get_nets -of_objects [get_pins $name/Y]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      return 0
    }
  }
  return 1
}

# Put a clock buffer in front of input pins, beside the first one's cell or at the given location (um)
proc delay_clock_pin {pins buffer_cell name {location ""}} {
  if {$location eq ""} {
    set box [[sta::sta_to_db_inst [[lindex $pins 0] instance]] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  lassign $location x y
  set before [llength [get_cells -quiet ${name}*]]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  # The new net is part of the clock tree, routed on the clock layers.
  foreach inst [get_cells -quiet ${name}*] {
    set net [[sta::sta_to_db_inst $inst] findITerm Y]
    [$net getNet] setSigType CLOCK
  }
  if {[llength [get_cells -quiet ${name}*]] != $before + 1} {
    error "no clock buffer was inserted in front of [get_full_name [lindex $pins 0]]"
  }
}

# Report the spread of the top's registers and the tiles against the mean (ps)
proc report_clock_balance {label corner} {
  global tile_insertion_ps
  lassign [clock_leaves $corner] leaves mean
  set low 0.0
  set high 0.0
  dict for {leaf entry} $leaves {
    set offset [expr {[lindex $entry 0] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  puts [format "Clock balance %s at %s: mean of the top's registers %.1f ps, %d leaf buffers from %+.1f to %+.1f ps" \
    $label $corner $mean [dict size $leaves] $low $high]
  set insertion [tile_insertion $corner]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rems_tile" *] -filter "name == clk"] {
    puts [format "  %-22s registers %+.1f ps from the mean" [get_full_name $pin] \
      [expr {[clock_arrival $pin $corner] + $insertion - $mean}]]
  }
}

# Tell whether a group of registers or tiles may be clocked later (ps)
# Delaying a clock pin takes time from the paths that start there and gives it to those that end there, and the
# hold side the other way round. On the second pass's top the balance delayed the core reset synchronizer and a
# group of configuration registers, and their paths across the die to the trigger and the east tiles then missed
# setup by 48 and 25 ps; on the routed database it delayed trigger registers whose hold then missed by 13 ps.
# A group is delayed only when every path that starts at it has at least the setup guard of slack, and, when a
# hold guard is given, every data input (scan inputs left out) has at least that much hold slack.
proc may_delay {instances setup_guard hold_guard} {
  set worst_setup ""
  set worst_hold ""
  foreach inst $instances {
    foreach pin [get_pins -of_objects $inst] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst_setup eq "" || $slack < $worst_setup)} {
          set worst_setup $slack
        }
      } elseif {$hold_guard ne "" && $direction eq "input" && ![get_property $pin is_register_clock]} {
        set name [get_property $pin lib_pin_name]
        if {$name in {SE SI clk} || [string match scan_* $name]} {
          continue
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && ($worst_hold eq "" || $slack < $worst_hold)} {
          set worst_hold $slack
        }
      }
    }
  }
  if {$worst_setup ne "" && $worst_setup < $setup_guard} {
    return [format "setup slack %.1f ps" $worst_setup]
  }
  if {$hold_guard ne "" && $worst_hold ne "" && $worst_hold < $hold_guard} {
    return [format "hold slack %.1f ps" $worst_hold]
  }
  return ""
}

# Move early leaves and tiles later
# A leaf buffer whose registers are clocked more than the tolerance before the mean gets a clock buffer in front
# of it, which delays them by about 20 ps at SS. A tile whose registers are early gets a buffer in front of its
# clock buffer. Each round reads the arrivals again. Upsizing late leaf buffers was tried on the tree of run
# record 10 and made the latest leaves later, since their common parent then drove more load. So did splitting
# a late leaves' parent into two buffers, since the copy's input wire grew as long as the half of the net it took.
# A group that may_delay refuses is left early and named in the log.
# With the reference 'tiles', the leaves are measured against the tiles' registers (their pins' arrival plus the
# insertion of the view), which the trunk matches, and no tile is delayed. With 'registers' they are measured
# against the mean of the top's registers, and early tiles are delayed too.
proc balance_clock {corner tolerance rounds parasitics setup_guard hold_guard {reference registers}} {
  global clock_balance_buffer clock_balance_sizes
  if {$reference ni {registers tiles}} {
    error "balance_clock: unknown reference $reference"
  }
  set delayed 0
  set refused [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_leaves $corner] leaves mean
    if {$reference eq "tiles"} {
      lassign [clock_tap_means $corner] - mean
    }
    set changes 0
    dict for {leaf entry} $leaves {
      set offset [expr {[lindex $entry 0] - $mean}]
      if {$offset >= -$tolerance || [dict exists $refused $leaf]} {
        continue
      }
      set cell [get_cells $leaf]
      set master [get_property $cell ref_name]
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      set registers {}
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          lappend registers $pin
        }
      }
      set reason [may_delay [lmap pin $registers {$pin instance}] $setup_guard $hold_guard]
      if {$reason ne ""} {
        dict set refused $leaf 1
        puts [format "Clock balance: %s left at %+.1f ps, %s" $leaf $offset $reason]
        continue
      }
      if {[lsearch $clock_balance_sizes $master] >= 0 && [drives_only_registers $leaf]} {
        delay_clock_pin [get_pins $leaf/A] $clock_balance_buffer clock_delay
      } else {
        # A clock gate, or a buffer that also drives other buffers: the buffer goes in front of its registers.
        delay_clock_pin $registers $clock_balance_buffer clock_delay
      }
      incr delayed
      incr changes
    }
    set insertion [tile_insertion $corner]
    set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == rems_tile" *] -filter "name == clk"]
    if {$reference eq "tiles"} {
      set tile_pins {}
    }
    foreach pin $tile_pins {
      set tile [get_full_name [$pin instance]]
      set offset [expr {[clock_arrival $pin $corner] + $insertion - $mean}]
      if {$offset >= -$tolerance || [dict exists $refused $tile]} {
        continue
      }
      set reason [may_delay [list [$pin instance]] $setup_guard $hold_guard]
      if {$reason ne ""} {
        dict set refused $tile 1
        puts [format "Clock balance: %s left at %+.1f ps, %s" $tile $offset $reason]
        continue
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      delay_clock_pin [get_pins [get_full_name [$driver instance]]/A] $clock_balance_buffer tile_clock_delay
      incr delayed
      incr changes
    }
    puts "Clock balance round $round: $changes changes"
    if {$changes == 0} {
      break
    }
    if {$parasitics ne "extracted"} {
      estimate_parasitics -$parasitics
    }
  }
  puts "Clock balance: $delayed clock buffers inserted, [dict size $refused] early groups left for slack"
}

# Find a pin's location (um)
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "[get_full_name $pin] has no location"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Find the trunk tap above a register's clock pin
# Walks up through buffers and clock gates to the local root, clk_local_TAP, or the tap itself, clk_tap_TAP.
# Returns "" for a pin on no tap.
proc clock_tap_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clk_(local|tap)_(.+)$} [$inst getName] -> kind tap]} {
      return $tap
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Mean clock arrival at the top's registers under each tap, and at the tiles' registers (ps)
# A tile's registers are clocked at its pin's arrival plus the insertion delay of its view. Returns the dict of
# the taps' means, the tiles' mean and the dict of each tap's earliest and latest register.
proc clock_tap_means {corner} {
  set sums [dict create]
  foreach pin [top_register_clock_pins] {
    set tap [clock_tap_of $pin]
    if {$tap eq ""} {
      error "[get_full_name $pin] hangs on no trunk tap"
    }
    dict lappend sums $tap [clock_arrival $pin $corner]
  }
  set means [dict map {tap values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranges [dict map {tap values} $sums {list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]}]
  set insertion [tile_insertion $corner]
  set tiles {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rems_tile" *] -filter "name == clk"] {
    lappend tiles [expr {[clock_arrival $pin $corner] + $insertion}]
  }
  return [list $means [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}] $ranges]
}

# Report the trunk: the tiles' clock pins, and each tap's registers against the tiles' registers (ps)
proc report_clock_taps {label corner} {
  set arrivals [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == rems_tile" *] -filter "name == clk"] {
    clock_arrival $pin $corner
  }]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "%s clock at %s: tile clock pins %.1f to %.1f ps, spread %.1f ps" $label $corner $earliest \
    $latest [expr {$latest - $earliest}]]
  lassign [clock_tap_means $corner] means tiles ranges
  dict for {tap mean} $means {
    lassign [dict get $ranges $tap] low high
    puts [format "%s   tap %-4s registers: mean %+.1f ps from the tiles' registers, from %+.1f to %+.1f ps" $label $tap \
      [expr {$mean - $tiles}] [expr {$low - $tiles}] [expr {$high - $tiles}]]
  }
}

# Report the registers on port paths against the mean of the top's registers (ps)
# A port register is a top register that an input port reaches or that reaches an output port.
proc report_port_registers {label corner} {
  set pins [top_register_clock_pins]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  set mean [expr {$total / [llength $pins]}]
  set names [dict create]
  foreach path [find_timing_paths -from [all_inputs] -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
    dict set names [get_full_name [[get_property $path endpoint] instance]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    dict set names [get_full_name [$start instance]] 1
  }
  set low 0.0
  set earliest none
  set latest none
  set high 0.0
  set count 0
  foreach pin $pins {
    if {![dict exists $names [get_full_name [$pin instance]]]} {
      continue
    }
    set offset [expr {[clock_arrival $pin $corner] - $mean}]
    if {$offset < $low} {
      set low $offset
      set earliest [get_full_name $pin]
    }
    if {$offset > $high} {
      set high $offset
      set latest [get_full_name $pin]
    }
    incr count
  }
  if {$count == 0} {
    error "no top register lies on a port path"
  }
  puts [format "%s port registers at %s: %d of %d top registers, from %+.1f to %+.1f ps of their mean %.1f ps" \
    $label $corner $count [llength $pins] $low $high $mean]
  puts [format "%s   earliest %s, latest %s" $label $earliest $latest]
}
