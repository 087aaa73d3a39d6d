# Incremental route of a routed database

set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]

# List a net's wire shapes in a fixed order
proc wire_shapes {net} {
  global wire_paths wire_path wire_path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_path_shape]} {
      set shape [$wire_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# List the patch rectangles of each routed net in a stage's DEF
# The detailed router's minimum-area patches stand in the wires as rectangles that the wire path iterator does
# not return, and whose offsets the decoder gives only through reference arguments, which the Tcl interface can't
# pass. The stage's DEF holds them as 'RECT ( dx1 dy1 dx2 dy2 )' after a point. Nets are keyed by their name with
# the DEF's escapes removed.
proc def_patches {def_file} {
  set file [open $def_file]
  set patches [dict create]
  set in_nets 0
  set name ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line - def_name]} {
      set name [string map {\\ {}} $def_name]
    }
    if {[string first " RECT " $line] < 0} {
      continue
    }
    if {![regexp {(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+)* \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line - \
        layer x y x_low y_low x_high y_high]} {
      close $file
      error "unparsed patch in $def_file: $line"
    }
    dict lappend patches $name [list $layer [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] \
      [expr {$y + $y_high}]]
  }
  close $file
  if {!$in_nets} {
    error "no NETS section in $def_file"
  }
  dict for {name list} $patches {
    dict set patches $name [lsort $list]
  }
  return $patches
}

# Check the patches that the ECO's route left
# Every routed net of the route stage's DEF had patches, so a DEF without any is a route that lost them. Each
# net that the route held keeps the patches that it had.
proc check_patches {before_def after_def} {
  global eco_held_names
  set before [def_patches $before_def]
  set after [def_patches $after_def]
  set count_before 0
  dict for {name list} $before {
    incr count_before [llength $list]
  }
  set count_after 0
  dict for {name list} $after {
    incr count_after [llength $list]
  }
  set held 0
  set moved {}
  foreach name $eco_held_names {
    set key [string map {\\ {}} $name]
    set list_before [expr {[dict exists $before $key] ? [dict get $before $key] : {}}]
    set list_after [expr {[dict exists $after $key] ? [dict get $after $key] : {}}]
    incr held [llength $list_before]
    if {$list_before ne $list_after} {
      lappend moved $name
    }
  }
  puts [format "eco patches: %d in the route's nets, %d after the ECO; %d on the held nets, %d nets changed" \
    $count_before $count_after $held [llength $moved]]
  if {$count_after == 0} {
    error "the ECO's route left no patch rectangle in $after_def"
  }
  if {[llength $moved] > 0} {
    error "the patches of [llength $moved] held nets changed: [lrange $moved 0 9]"
  }
}

# Record each cell's master, place and orientation
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Record each signal net's pins and the place of their cells
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Legalize the new, resized and moved cells alone
# Every cell that kept its master and place is locked, so that detailed placement moves only the others.
proc legalize_changed_cells {} {
  global max_displacement eco_places
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $eco_places $name]
        && [dict get $eco_places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Start the incremental global route
# The global router follows every edit from here on, and at the end routes again only the nets whose pins
# changed, over the other wires, which it reads as blockages. On run 22's routed top it rerouted 6,227 nets in a
# second, without the GRT-0229 (a gcell edge's usage wrapped below zero) that stopped it at the global-route stage.
proc begin_incremental_route {} {
  global eco_places eco_pins eco_clock_wires eco_patches build_dir signal_layers clock_layers routing_adjustments
  set block [ord::get_db_block]
  set eco_patches [def_patches $build_dir/route.def]
  set eco_places [cell_places]
  set eco_pins [net_pins]
  set eco_clock_wires [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set eco_clock_wires [$net getName] [wire_shapes $net]
    }
  }

  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Hand the wires of nets to one special net for the detailed route
# The detailed router rips up and routes again any net beside a violation, clock trunks too, and neither a FIXED
# wire nor dont_touch stops it. It never changes a special net, whose special wires it reads as fixed shapes. The
# held nets themselves can't be made special: their pins then drop out of pin access, and writing the new access
# points back crashed the router (signal 11 in dbITerm::setAccessPoint). So a special net of their own takes a copy
# of their shapes, and each held net lends its wire and route guides until the route ends, so that the router
# sees it as a net with nothing to route.
proc hold_wires {nets} {
  global held_guides held_wires eco_patches
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set holder [odb::dbNet_create $block eco_held_wires]
  $holder setSpecial
  set special_wire [odb::dbSWire_create $holder ROUTED]
  set held_guides [dict create]
  set held_wires [dict create]
  foreach net $nets {
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        odb::dbSBox_create $special_wire $via $x $y COREWIRE
      } else {
        lassign $shape layer x_low y_low x_high y_high
        odb::dbSBox_create $special_wire [$tech findLayer $layer] $x_low $y_low $x_high $y_high COREWIRE
      }
    }
    set key [string map {\\ {}} [$net getName]]
    if {[dict exists $eco_patches $key]} {
      foreach patch [dict get $eco_patches $key] {
        lassign $patch layer x_low y_low x_high y_high
        odb::dbSBox_create $special_wire [$tech findLayer $layer] $x_low $y_low $x_high $y_high COREWIRE
      }
    }
    dict set held_guides $net [lmap guide [$net getGuides] {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isConnectedToTerm] \
        [$guide isJumper]
    }]
    $net clearGuides
    dict set held_wires $net [$net getWire]
    [$net getWire] detach
  }
}

# Give the held nets back their wires and guides
proc release_wires {nets} {
  global held_guides held_wires
  set block [ord::get_db_block]
  odb::dbNet_destroy [$block findNet eco_held_wires]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      if {[wire_shapes $net] ne {}} {
        error "the router gave the held net [$net getName] a wire"
      }
      odb::dbWire_destroy [$net getWire]
    }
    [dict get $held_wires $net] attach $net
    foreach entry [dict get $held_guides $net] {
      lassign $entry layer via_layer box congested connected jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $connected
      $guide setIsJumper $jumper
    }
  }
}

# Tell whether a wire shape lies over a new or changed cell
# bins holds the cells' boxes, grown by the reach, in squares of bin database units.
proc over_changed_cell {shape bins bin} {
  if {[lindex $shape 0] eq "via"} {
    if {[lindex $shape 1] ni {VIA12 VIA23}} {
      return 0
    }
    lassign $shape - - x_low y_low
    set x_high $x_low
    set y_high $y_low
  } elseif {[lindex $shape 0] in {M1 M2}} {
    lassign $shape - x_low y_low x_high y_high
  } else {
    return 0
  }
  for {set i [expr {$x_low / $bin}]} {$i <= $x_high / $bin} {incr i} {
    for {set j [expr {$y_low / $bin}]} {$j <= $y_high / $bin} {incr j} {
      if {![dict exists $bins "$i,$j"]} {
        continue
      }
      foreach cell [dict get $bins "$i,$j"] {
        lassign $cell c_x_low c_y_low c_x_high c_y_high
        if {$x_low <= $c_x_high && $x_high >= $c_x_low && $y_low <= $c_y_high && $y_high >= $c_y_low} {
          return 1
        }
      }
    }
  }
  return 0
}

# Route the changed nets again, and hold the wires of every other net
# A net is routed again when its pins changed, or when its M1 or M2 wire or a via up to M3 lies within
# routed_eco_reach of a new or changed cell. Every other net, each clock net that kept its pins too, lends its
# wires to the special net of hold_wires, so that the router can neither rip them up nor read their pins again.
# Kept as ordinary wires, they stopped the router on DRT-1231 once it ripped one up (run record 31). The stage
# fails if a held net comes back with other wires.
proc finish_incremental_route {drc_report} {
  global build_dir eco_pins eco_places eco_clock_wires eco_held_names signal_layers clock_layers routed_eco_reach
  set block [ord::get_db_block]

  set start [clock seconds]
  global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt -verbose
  set global_seconds [expr {[clock seconds] - $start}]

  # Find the nets whose pins were added, removed or moved
  set changed [dict create]
  dict for {name terms} [net_pins] {
    if {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne $terms} {
      dict set changed $name 1
    }
  }

  # Bin the new and changed cells, each grown by the reach, in squares of 5 um
  set reach [expr {int([ord::microns_to_dbu $routed_eco_reach])}]
  set bin [expr {int([ord::microns_to_dbu 5])}]
  set bins [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_places $name]
        && [dict get $eco_places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr changed_cells
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $reach}]
    set y_low [expr {[$box yMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_high [expr {[$box yMax] + $reach}]
    for {set i [expr {$x_low / $bin}]} {$i <= $x_high / $bin} {incr i} {
      for {set j [expr {$y_low / $bin}]} {$j <= $y_high / $bin} {incr j} {
        dict lappend bins "$i,$j" [list $x_low $y_low $x_high $y_high]
      }
    }
  }

  # Hold the clock nets that kept their pins
  set held {}
  set held_shapes [dict create]
  set clock_changed 0
  dict for {name shapes} $eco_clock_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $changed $name]} {
      incr clock_changed
    } elseif {[$net getWire] ne "NULL"} {
      lappend held $net
      dict set held_shapes $name [wire_shapes $net]
    }
  }

  # Hold every other net that kept its pins and keeps clear of the changed cells, and clear the rest
  set routed 0
  set near 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $held_shapes $name]} {
      continue
    }
    if {![dict exists $changed $name] && [$net getWire] ne "NULL"} {
      set shapes [wire_shapes $net]
      set over 0
      foreach shape $shapes {
        if {[over_changed_cell $shape $bins $bin]} {
          set over 1
          break
        }
      }
      if {!$over} {
        lappend held $net
        dict set held_shapes $name $shapes
        continue
      }
      incr near
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getTermCount] > 1} {
      incr routed
    }
  }
  set eco_held_names [dict keys $held_shapes]
  puts [format "eco route: %d nets changed pins (%d clock), %d new or changed cells, %d nets over them" \
    [dict size $changed] $clock_changed $changed_cells $near]
  puts [format "eco route: %d nets to route, %d nets held (%d clock)" $routed [llength $held] \
    [expr {[dict size $eco_clock_wires] - $clock_changed}]]

  hold_wires $held
  set start [clock seconds]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  set detailed_seconds [expr {[clock seconds] - $start}]
  release_wires $held

  # Compare every held net with its wires before the route
  set moved {}
  dict for {name shapes} $held_shapes {
    if {[wire_shapes [$block findNet $name]] ne $shapes} {
      lappend moved $name
    }
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  puts [format "eco route: global route %d s, detailed route %d s, %d violations" \
    $global_seconds $detailed_seconds $violations]
  puts [format "eco held wires: %d of %d clock nets kept their pins; %d nets held, %d of them changed" \
    [expr {[dict size $eco_clock_wires] - $clock_changed}] [dict size $eco_clock_wires] [dict size $held_shapes] \
    [llength $moved]]
  if {[llength $moved] > 0} {
    error "the route changed the wires of [llength $moved] held nets: [lrange $moved 0 9]"
  }
}
