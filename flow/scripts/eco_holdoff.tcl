# Release 1.5 holdoff ECO on release 1.4's final top

source flow/scripts/load.tcl
source flow/scripts/repair_top.tcl
source flow/scripts/eco_route.tcl
set ::clock_tree_built 1
set stage_start [clock seconds]

# Open release 1.4's final top
# The ECO writes into its own folder. The incremental route reads the start's DEF there as route.def.
set build_dir build/rems_trig_eco
read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)
foreach corner $corners {
  read_spef -corner $corner $build_dir/start.spef
}
read_sdc flow/constraints/${level}_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

proc report_misses {label} {
  global corners
  foreach corner $corners {
    puts [format "eco %s at %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
}
report_misses start

# Take the fill out
# New cells need free sites. Each filler is put back after the route where no new cell took its place.
set fill_masters [concat $fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco fill: [llength $fillers] fill cells taken out"

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
begin_incremental_route

# Read the plan of the cone copy
proc find_or_create_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set file [open $::env(ECO_EDITS)]
set edits [split [string trim [read $file]] "\n"]
close $file
set new_flops {}
set new_cells {}
set connections {}
foreach line $edits {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    flop {lappend new_flops [lrange $fields 1 end]}
    cell {lappend new_cells [lrange $fields 1 end]}
    connect {lappend connections [lrange $fields 1 end]}
    default {error "unparsed line in $::env(ECO_EDITS): $line"}
  }
}

# Add the new flip-flops as scan flip-flops
set scan_enable [$block findNet scan_en]
foreach entry $new_flops {
  lassign $entry name master output
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "flip-flop $name is a $master, which has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  [$flop findITerm QN] connect [find_or_create_net $output]
}

# Copy the gates of the cones
foreach entry $new_cells {
  set name [lindex $entry 0]
  set master [$db findMaster [lindex $entry 1]]
  if {$master eq "NULL"} {
    error "no master [lindex $entry 1] for $name"
  }
  set cell [odb::dbInst_create $block $master $name]
  foreach pair [lrange $entry 2 end] {
    regexp {^([^=]+)=(.+)$} $pair -> pin net
    [$cell findITerm $pin] connect [find_or_create_net $net]
  }
}

# Connect the changed and new endpoints to their new cones
set released {}
foreach entry $connections {
  lassign $entry name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "endpoint $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend released [$iterm getNet]
  }
  $iterm disconnect
  $iterm connect [find_or_create_net $net]
}
puts "eco netlist: [llength $new_flops] flip-flops added, [llength $new_cells] gates copied, [llength $connections] endpoints connected"

# Remove the logic that the patch leaves dead
# From each net that an endpoint left, a net without loads goes with its driver, and then the driver's inputs in
# turn. Only combinational cells go; flip-flops, clock gates and the tiles stay.
set removed {}
set pending [lsort -unique $released]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $pending} {
      lappend pending [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco netlist: [llength $removed] dead cells removed"
set file [open $build_dir/removed.txt w]
foreach entry $removed {
  puts $file [join $entry " "]
}
close $file

# Place each new cell near the cells that it connects
# A cell starts at the mean of its placed neighbours of its own unit (the part of its name before the first /),
# then of all its neighbours, in passes, so that cells of one cone draw together.
set added {}
foreach entry [concat $new_flops $new_cells] {
  lappend added [$block findInst [lindex $entry 0]]
}
proc unit_of {name} {
  return [lindex [split $name "/"] 0]
}

# Put each new cell in the fence of its unit
set unit_groups [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" && [dict exists $start_cells [$inst getName]]} {
    dict set unit_groups [unit_of [$inst getName]] [$inst getGroup]
  }
}
set fenced 0
foreach inst $added {
  set unit [unit_of [$inst getName]]
  if {[dict exists $unit_groups $unit]} {
    [dict get $unit_groups $unit] addInst $inst
    incr fenced
  }
}
puts "eco place: $fenced of [llength $added] new cells put in their unit's fence"
proc neighbour_points {inst same_unit} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [[$cell getMaster] isBlock]} {
        continue
      }
      if {$same_unit && [unit_of [$cell getName]] ne [unit_of [$inst getName]]} {
        continue
      }
      lappend points [$cell getLocation]
    }
  }
  return $points
}
for {set pass 1} {$pass <= 12} {incr pass} {
  set placed 0
  foreach inst $added {
    set points [neighbour_points $inst [expr {$pass <= 6}]]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    $inst setPlacementStatus PLACED
    incr placed
  }
  puts "eco place: pass $pass placed $placed of [llength $added] new cells"
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "new cell [$inst getName] has no placed neighbour"
  }
}

# Keep the new cells from under the clock wires
# A clock net that keeps its pins keeps its wires, and a new cell under its M1 or M2 wire may find no free track to
# reach its pins. In the fourth trial two M2 shorts between a held clock wire and new nets in the register bank's
# fence stayed from the router's ninth pass on; both nets' drivers stood under that wire. So every site under an M1
# or M2 wire of a clock net, or under a via between M1 and M3, takes a fixed blocker cell (fill masters) while the
# new and repaired cells are legalized, and the blockers go before the route. Placement blockages would not serve:
# the legalizer ignores them inside a fence (fifth trial).
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows_by_y [dict create]
set first_row_y [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
  set y [[$row getBBox] yMin]
  dict lappend rows_by_y $y $row
  set first_row_y [expr {min($first_row_y, $y)}]
}
# Sites are keyed by their row's y and their own x
set blocked [dict create]
set blocked_rows [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] in {M1 M2}} {
      lassign $shape - x_low y_low x_high y_high
    } elseif {[lindex $shape 0] eq "via" && [lindex $shape 1] in {VIA12 VIA23}} {
      lassign $shape - - x_low y_low
      set x_high [expr {$x_low + 1}]
      set y_high [expr {$y_low + 1}]
    } else {
      continue
    }
    for {set r [expr {($y_low - $first_row_y) / $row_height}]} {$r <= ($y_high - 1 - $first_row_y) / $row_height} {incr r} {
      set y [expr {$first_row_y + $r * $row_height}]
      if {![dict exists $rows_by_y $y]} {
        continue
      }
      foreach row [dict get $rows_by_y $y] {
        set origin_x [lindex [$row getOrigin] 0]
        set first [expr {max(0, ($x_low - $origin_x) / $site_width)}]
        set last [expr {min([$row getSiteCount] - 1, ($x_high - 1 - $origin_x) / $site_width)}]
        for {set k $first} {$k <= $last} {incr k} {
          set x [expr {$origin_x + $k * $site_width}]
          if {![dict exists $blocked "$y $x"]} {
            dict set blocked "$y $x" 1
            dict lappend blocked_rows $y $x
          }
        }
      }
    }
  }
}
set blocker_masters {}
foreach name [concat $fill_cells FILLERxp5_ASAP7_75t_L] {
  set master [$db findMaster $name]
  lappend blocker_masters [list [expr {[$master getWidth] / $site_width}] $master]
}
set blocker_masters [lsort -integer -decreasing -index 0 $blocker_masters]
set blockers {}
dict for {y xs} $blocked_rows {
  set orient [[lindex [dict get $rows_by_y $y] 0] getOrient]
  set xs [lsort -integer $xs]
  set index 0
  while {$index < [llength $xs]} {
    set x [lindex $xs $index]
    set run 1
    while {[lindex $xs [expr {$index + $run}]] eq [expr {$x + $run * $site_width}]} {
      incr run
    }
    incr index $run
    while {$run > 0} {
      foreach entry $blocker_masters {
        lassign $entry sites master
        if {$sites <= $run} {
          break
        }
      }
      set blocker [odb::dbInst_create $block $master "eco_blocker_[llength $blockers]"]
      $blocker setOrient $orient
      $blocker setLocation $x $y
      $blocker setPlacementStatus FIRM
      lappend blockers $blocker
      incr x [expr {$sites * $site_width}]
      incr run -$sites
    }
  }
}
puts "eco place: [dict size $blocked] sites under clock wires on M1 and M2 taken by [llength $blockers] blocker cells"

# Count the cells that stand on a blocked site
proc cells_under_blockers {cells} {
  global blocked site_width
  set under 0
  foreach inst $cells {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      if {[dict exists $blocked "[$box yMin] $x"]} {
        incr under
        break
      }
    }
  }
  return $under
}
legalize_changed_cells
set under [cells_under_blockers $added]
puts "eco place: $under of [llength $added] new cells under a clock wire after legalization"
if {$under > 0} {
  error "$under new cells stand under a clock wire"
}

# Clock each new flip-flop from the nearest leaf buffer of the free clock tree
# A leaf buffer drives flip-flops' clock pins and is fed through buffers alone from the clk port, so no clock
# gate is in front of it. The trunk and every other clock net keep their pins.
proc ungated_leaf {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops == 0} {
    return 0
  }
  for {set step 0} {$step < 40} {incr step} {
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set upstream [$input getNet]
    if {[llength [$upstream getBTerms]] > 0} {
      return [expr {[[lindex [$upstream getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [ungated_leaf $net]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
      }
    }
  }
}
puts "eco clock: [llength $leaves] leaf buffers of the free tree"
set clock_sinks [dict create]
foreach entry $new_flops {
  set flop [$block findInst [lindex $entry 0]]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect $best
  dict lappend clock_sinks [$best getName] [$flop getName]
}
dict for {net sinks} $clock_sinks {
  puts [format "eco clock: %s takes %d new sinks" $net [llength $sinks]]
}

# Stitch the new flip-flops into the top's chains
# A flip-flop west of the tiles joins chain 12, east of them chain 14, and in between chain 13, as the stitch of
# the top does. The group goes, in a walk from flip-flop to nearest flip-flop, into the link of its chain that
# adds the least wire. A synchronizer's first stage keeps its second stage as its only load.
set array_west 1e12
set array_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set array_west [expr {min($array_west, [[$inst getBBox] xMin])}]
    set array_east [expr {max($array_east, [[$inst getBBox] xMax])}]
  }
}
proc next_scan_flop {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return ""
}
proc chain_order {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {[set next [next_scan_flop $net]] ne ""} {
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  return $order
}
set groups [dict create]
foreach entry $new_flops {
  set flop [$block findInst [lindex $entry 0]]
  set x [lindex [$flop getLocation] 0]
  set chain [expr {$x < $array_west ? 12 : ($x > $array_east ? 14 : 13)}]
  dict lappend groups $chain $flop
  [$flop findITerm SE] connect $scan_enable
}
dict for {chain flops} $groups {
  set walk [list [lindex $flops 0]]
  set left [lrange $flops 1 end]
  while {[llength $left] > 0} {
    lassign [[lindex $walk end] getLocation] x y
    set best 0
    set best_distance 1e18
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [[lindex $left $i] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lappend walk [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  set order [chain_order $chain]
  set before [llength $order]
  lassign [[lindex $walk 0] getLocation] first_x first_y
  lassign [[lindex $walk end] getLocation] last_x last_y
  set best ""
  set best_cost 1e18
  for {set i 0} {$i < [llength $order] - 1} {incr i} {
    set from [lindex $order $i]
    set to [lindex $order [expr {$i + 1}]]
    if {[string match */first* [$from getName]] || [[$to findITerm SI] getNet] ne [[$from findITerm QN] getNet]} {
      continue
    }
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    set cost [expr {abs($from_x - $first_x) + abs($from_y - $first_y) + abs($last_x - $to_x) + abs($last_y - $to_y) \
      - abs($from_x - $to_x) - abs($from_y - $to_y)}]
    if {$cost < $best_cost} {
      set best $i
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "chain $chain ([llength $order] flip-flops) has no direct link to take the new flip-flops"
  }
  set from [lindex $order $best]
  set to [lindex $order [expr {$best + 1}]]
  set previous [[$from findITerm QN] getNet]
  foreach flop $walk {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set scan_input [$to findITerm SI]
  $scan_input disconnect
  $scan_input connect $previous
  set after [llength [chain_order $chain]]
  if {$after != $before + [llength $walk]} {
    error "chain $chain has $after flip-flops after the stitch, not [expr {$before + [llength $walk]}]"
  }
  puts [format "eco scan: chain %d takes %d flip-flops between %s and %s, %d to %d long, %.1f um more wire" \
    $chain [llength $walk] [$from getName] [$to getName] $before $after [ord::dbu_to_microns $best_cost]]
}
global_connect

# Repair slew, setup and hold of the patched top on the start's parasitics
# Every net whose pins the patch left as they were, the clock nets among them, is kept from the repair, so that it
# sizes and buffers only the new logic and the nets that the patch changed. A kept cell would stop the repair
# from buffering the nets in front of it (RSZ-3006), so cells are not kept. New nets have no parasitics until
# they are routed, so the repair reads them as short.
set hold_margin $routed_hold_margin
set slew_margin $routed_slew_margin

# Leave the data inputs of the registers behind the clock nets that gained sinks to the repair
# A leaf net that gains new flip-flops is loaded more, so its registers, and the clock gates and the registers
# behind them, are clocked later. In the fifth trial that left u_core_regs/thresh2[1], behind a clock gate on such a
# leaf, with 1.5 ps of hold at FF on its unchanged scan input net, which the repair could not touch. The data and
# scan inputs of every register clocked from those nets may now take hold cells.
set freed [dict create]
set later_registers 0
set pending [dict keys $clock_sinks]
set followed [dict create]
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $followed $name]} {
    continue
  }
  dict set followed $name 1
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(DFF|SDF)} $master]} {
      incr later_registers
      foreach pin {D SI} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          dict set freed [[$input getNet] getName] 1
        }
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [[$output getNet] getName]
        }
      }
    }
  }
}
puts "eco repair: $later_registers registers behind [dict size $followed] clock nets that gained sinks, [dict size $freed] input nets left to the repair"
set kept {}
dict for {name terms} [net_pins] {
  if {[dict exists $eco_pins $name] && [dict get $eco_pins $name] eq $terms && ![dict exists $freed $name]} {
    set net [$block findNet $name]
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
}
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
puts "eco repair: [llength $kept] unchanged nets and [llength $clock_drivers] clock drivers kept from the repair"

# Estimate every net's parasitics from the placement for the repair
# The start's SPEF holds no new net, and on it the repair read each new net as short: in the fifth trial the copied
# holdoff bus, which runs from the register bank in the west zone to the trigger in the east, kept its drivers
# unbuffered, and sign-off found 2.3 ns of slew, 102 fF on a driver and setup -609 ps at SS from HOLDOFF to the
# holdoff counter. The repair now reads every net from its placement, as the top's stages do before their route;
# the kept nets are timed from the same estimates, and the repair changes none of them.
estimate_parasitics -placement
report_misses patched
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $routed_setup_guard
set_dont_use [get_lib_cells $hold_cells]
foreach net $kept {
  $net setDoNotTouch 0
}
foreach inst $clock_drivers {
  $inst setDoNotTouch 0
}
legalize_changed_cells

# Put back each resized start cell that the legalizer moved
# Only new cells take new places. In trial 6 the setup repair upsized two start cells, and the legalizer moved one of
# them (u_apb_bridge/_320_) a row up, which the frozen placement forbids. Such a cell takes its start master and
# place back, and the other changed cells are legalized again around it.
set restored {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_places $name]} {
    continue
  }
  lassign [dict get $eco_places $name] master x y orient
  if {[[$inst getMaster] getName] ne $master && ([$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient)} {
    $inst swapMaster [$db findMaster $master]
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend restored $name
  }
}
if {[llength $restored] > 0} {
  legalize_changed_cells
}
puts "eco place: [llength $restored] resized start cells that the legalizer moved put back: $restored"
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match eco_blocker_* [$inst getName]]} {
    lappend repaired $inst
  }
}
set under [cells_under_blockers $repaired]
puts "eco place: $under of [llength $repaired] new cells under a clock wire after the repair"
if {$under > 0} {
  error "$under new cells stand under a clock wire"
}
foreach blocker $blockers {
  odb::dbInst_destroy $blocker
}
global_connect
report_misses repaired

# Count the patch
set added_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added_cells
  } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    incr resized_cells
  }
}
puts [format "eco patch: %d cells added, %d removed, %d resized" $added_cells [llength $removed] $resized_cells]

# Route the changed nets and hold every other net's wires
# The clock nets that the patch changed are listed first: the leaf nets of the new flip-flops' clocks, and
# whatever else the patch reached.
set clock_changed {}
dict for {name terms} [net_pins] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK" && (![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne $terms)} {
    lappend clock_changed $name
  }
}
puts "eco clock: [llength $clock_changed] clock nets changed pins: [lsort $clock_changed]"

# Route again the nets over the start cells of the changed nets as well
# A changed net's new route meets its start pins from another side than its old wire did. In the third trial, with
# the release 1.4 ECO's rule alone (nets within routed_eco_reach of a new or changed cell), the detailed route ran
# 45 minutes with 2 to 5 M2 shorts left between new nets and held wires in the bank's fence. So a net whose M1 or
# M2 wire or low via lies within the reach of a start cell with a pin on a changed net is routed again too, and
# the reach is 0.5 um in place of 0.3, since the copied cones sit denser than the release 1.4 ECO's delay cells.
# Nets with over 40 pins (scan enable, resets) are left out: their start cells span the die.
set routed_eco_reach 0.5
set pin_cells [dict create]
dict for {name terms} [net_pins] {
  set net [$block findNet $name]
  if {([dict exists $eco_pins $name] && [dict get $eco_pins $name] eq $terms) || [llength [$net getITerms]] > 40} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [dict exists $eco_places [$inst getName]]} {
      dict set pin_cells [$inst getName] 1
    }
  }
}
# The route reads a cell that has no start place as a changed cell
foreach name [dict keys $pin_cells] {
  dict unset eco_places $name
}
puts "eco route: [dict size $pin_cells] start cells with a pin on a changed net count as changed cells"
finish_incremental_route $build_dir/eco_drc.rpt
write_stage eco
check_patches $build_dir/route.def $build_dir/eco.def

# Keep the start's fill for the fill session
set file [open $build_dir/fillers.txt w]
foreach filler $fillers {
  puts $file [join $filler " "]
}
close $file
puts [format "eco time: %d s" [expr {[clock seconds] - $stage_start}]]
