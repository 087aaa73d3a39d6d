# Top clock tree

source flow/scripts/load.tcl
source flow/scripts/clock_balance_top.tcl
read_stage placed
set block [ord::get_db_block]

# Report the clock's sinks
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
puts "Clock clk reaches [llength [all_registers -clock clk -clock_pins]] register and tile clock pins behind [llength $gates] clock gates"
puts "Clock pclk reaches [llength [all_registers -clock pclk -clock_pins]] register clock pins"

# Find the tile columns
# Column k holds tiles k and 11 - k, whose clock pins face each other across the spine at the same x. The trunk
# is drawn from the columns' pitch, so the columns must be evenly spaced.
set columns [dict create]
foreach tile [get_cells -filter "ref_name == rems_tile" *] {
  set pin [get_pins [get_full_name $tile]/clk]
  lassign [pin_location $pin] x y
  dict lappend columns [format %.1f $x] [list $pin $x $y]
}
set columns [lsort -real -index 0 -stride 2 $columns]
if {[dict size $columns] != 6} {
  error "the tiles' clock pins stand in [dict size $columns] columns, not six"
}
set column_x {}
set spine_sum 0.0
dict for {key pins} $columns {
  if {[llength $pins] != 2} {
    error "column at $key um holds [llength $pins] tile clock pins"
  }
  lappend column_x [lindex $pins 0 1]
  set spine_sum [expr {$spine_sum + [lindex $pins 0 2] + [lindex $pins 1 2]}]
}
set trunk_y [expr {$spine_sum / 12}]
set trunk_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
set pitch [expr {([lindex $column_x end] - [lindex $column_x 0]) / 5}]
foreach x $column_x expected [lmap k {-2.5 -1.5 -0.5 0.5 1.5 2.5} {expr {$trunk_x + $k * $pitch}}] {
  if {abs($x - $expected) > 0.5} {
    error [format "tile column at %.2f um stands %.2f um off its place in the trunk" $x [expr {$x - $expected}]]
  }
}
puts [format "Clock trunk: centre %.2f um, spine at %.2f um, column pitch %.2f um" $trunk_x $trunk_y $pitch]

# Place a clock buffer and hand it the given loads
# The buffer drives a new net of the clock network, which takes the trunk's rule when asked.
proc clock_buffer {name cell x y loads {rule ""}} {
  global block
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set input [odb::dbNet_create $block ${name}_in]
  set output [odb::dbNet_create $block ${name}_out]
  foreach net [list $input $output] {
    $net setSigType CLOCK
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  if {$rule ne ""} {
    $output setNonDefaultRule $rule
  }
  return $inst
}

# Drive one buffer's input from another's output
proc clock_link {driver load} {
  set net [[$driver findITerm Y] getNet]
  set old [[$load findITerm A] getNet]
  [$load findITerm A] disconnect
  [$load findITerm A] connect $net
  odb::dbNet_destroy $old
}

# Rule of the trunk's wires
# Five times the width halves nothing of the strap pitch and keeps M6 and M7 inside the width table of the
# technology. The deck bars even multiples of the minimum width.
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
set rule [$block findNonDefaultRule clock_trunk]

# Build the trunk
# A binary tree from the centre of the spine: a level-1 node two pitches to each side, a level-2 node one pitch
# further out on each side of those, and a tap half a pitch either side of each level-2 node. The six inner taps
# fall on the tile columns. The outer two stand in the lane at the die edge, half a pitch of wire from their
# level-2 nodes, near the middle of the end zones' registers. Every tap is then 3.5 pitches of wire from the
# centre behind four buffers. The feed from the port buffer at the clk port runs along the spine to the centre
# through one repeater.
set port_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set core [$block getCoreArea]
set west_lane [expr {[ord::dbu_to_microns [$core xMin]] + $clock_edge_lane / 2}]
set east_lane [expr {[ord::dbu_to_microns [$core xMax]] - $clock_edge_lane / 2}]
set port_buffer [clock_buffer clk_port $clock_trunk_buffer $west_lane $trunk_y {} $rule]
[$port_buffer findITerm A] disconnect
odb::dbNet_destroy [$block findNet clk_port_in]
[$port_buffer findITerm A] connect $port_net
set feed [clock_buffer clk_feed $clock_trunk_buffer [expr {$trunk_x / 2}] $trunk_y {} $rule]
clock_link $port_buffer $feed
set root [clock_buffer clk_root $clock_trunk_buffer $trunk_x $trunk_y {} $rule]
clock_link $feed $root
set level1 {}
foreach side {-1 1} {
  set node [clock_buffer clk_trunk_[expr {$side < 0 ? "west" : "east"}] $clock_trunk_buffer \
    [expr {$trunk_x + 2 * $side * $pitch}] $trunk_y {} $rule]
  clock_link $root $node
  lappend level1 [list $node [expr {$trunk_x + 2 * $side * $pitch}]]
}
set level2 {}
foreach entry $level1 {
  lassign $entry parent x
  foreach side {-1 1} {
    set index [llength $level2]
    set node [clock_buffer clk_trunk_$index $clock_trunk_buffer [expr {$x + $side * $pitch}] $trunk_y {} $rule]
    clock_link $parent $node
    lappend level2 [list $node [expr {$x + $side * $pitch}]]
  }
}
set taps {}
foreach entry $level2 {
  lassign $entry parent x
  foreach side {-1 1} {
    set tap_x [expr {$x + $side * $pitch / 2}]
    set tap_y $trunk_y
    if {$tap_x < [lindex $column_x 0] - 1} {
      set name west
      set tap_x $west_lane
      set tap_y [expr {$trunk_y - ($pitch / 2 - abs($x - $tap_x))}]
    } elseif {$tap_x > [lindex $column_x end] + 1} {
      set name east
      set tap_x $east_lane
      set tap_y [expr {$trunk_y + ($pitch / 2 - abs($x - $tap_x))}]
    } else {
      set name [lsearch -real -sorted [lmap value $column_x {format %.0f $value}] [format %.0f $tap_x]]
      if {$name < 0} {
        error [format "no tile column at the tap at %.2f um" $tap_x]
      }
    }
    set node [clock_buffer clk_tap_$name $clock_trunk_buffer $tap_x $tap_y {} $rule]
    clock_link $parent $node
    dict set taps $name [list $node $tap_x $tap_y]
  }
}
puts "Clock trunk: [dict size $taps] taps, [expr {3 + [llength $level1] + [llength $level2]}] buffers above them"

# Drive each tile's clock pin from a buffer of its own
# Each column tap drives its two tiles through buffers placed alike, half way between the spine's middle and the
# pin.
set column 0
dict for {key pins} $columns {
  lassign [dict get $taps $column] tap
  foreach entry $pins {
    lassign $entry pin x y
    regexp {\[(\d+)\]} [get_full_name $pin] -> index
    set load [[sta::sta_to_db_inst [$pin instance]] findITerm clk]
    set buffer [clock_buffer tile_clock_buffer_$index $tile_clock_buffer $x [expr {($y + $trunk_y) / 2}] [list $load]]
    clock_link $tap $buffer
  }
  incr column
}

# Hang the top's registers on the taps
# A register or clock gate west of the tiles belongs to the west tap, one east of them to the east tap, and any
# other to the column tap nearest in x. The end zones' registers hang on their tap's net. A column tap's own
# registers hang on a local root beside it, which keeps the tree builder off the tiles' buffers. The tree builder
# builds the local tree below each.
set west_edge [expr {[lindex $column_x 0] - $pitch / 2}]
set east_edge [expr {[lindex $column_x end] + $pitch / 2}]
set local_sinks [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_port"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  if {$x < $west_edge} {
    set tap west
  } elseif {$x > $east_edge} {
    set tap east
  } else {
    set distances [lmap value $column_x {expr {abs($value - $x)}}]
    set tap [lsearch -real $distances [tcl::mathfunc::min {*}$distances]]
  }
  dict lappend local_sinks $tap $iterm
}
set local_nets {}
dict for {tap sinks} $local_sinks {
  lassign [dict get $taps $tap] parent x y
  if {$tap in {west east}} {
    set net [[$parent findITerm Y] getNet]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
  } else {
    set local [clock_buffer clk_local_$tap $clock_local_buffer $x $y $sinks]
    clock_link $parent $local
    set net [[$local findITerm Y] getNet]
  }
  lappend local_nets [$net getName]
  puts [format "Clock tap %-4s at (%.1f, %.1f) um: %4d sinks" $tap $x $y [llength $sinks]]
}
if {[llength [$port_net getITerms]] != 1} {
  error "the clk port still drives [llength [$port_net getITerms]] pins"
}

# Legalize the trunk and fix it in place
# The centre falls inside the LMS fence, so the root joins that group.
[$block findGroup lms] addInst $root
detailed_placement -max_displacement $max_displacement
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_port|clk_feed|clk_root|clk_trunk_|clk_tap_|tile_clock_buffer_|clk_local_)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend trunk_cells $inst
  }
}
foreach inst $trunk_cells {
  lassign [$inst getLocation] x y
  puts [format "  %-22s %-20s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Build the local trees
# Only the local nets, the clock gates' outputs and pclk are listed, so the trunk is not buffered again. A gated
# branch gets a tree only when its net is listed.
set gated_nets [lmap gate $gates {[[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet] getName}]
set pclk_net [[[$block findBTerm pclk] getNet] getName]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [join [concat $local_nets $gated_nets $pclk_net]] \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets \
  -no_obstruction_aware
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_clock_taps "Clock taps built" ss

# Balance each local tree to the tiles
# The tiles' registers are clocked at their pin's arrival plus the insertion delay of the view. When a local
# tree is later than that, every tile buffer gets the same buffers in front, so the tiles stay matched. Each
# earlier local tree then gets buffers between its tap and its local root until its registers' mean is within
# half a buffer of the tiles', or of the tiles' plus the tap's route offset. The delay buffers stand at the tap, so that each drives the wire that the tap
# drove before.
set lift 0
while 1 {
  lassign [clock_tap_means ss] means tiles
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  if {$latest <= $tiles + $clock_tap_step / 2 || $lift >= $clock_tap_rounds} {
    break
  }
  foreach pin [get_pins tile_clock_buffer_*/A] {
    delay_clock_pin [list $pin] $clock_delay_buffer tile_clock_lift [pin_location $pin]
  }
  incr lift
  estimate_parasitics -placement
}
puts "Clock taps: $lift buffers in front of each tile"
dict for {tap mean} $means {
  set added 0
  set target $tiles
  if {[dict exists $clock_tap_route_offset $tap]} {
    set target [expr {$tiles + [dict get $clock_tap_route_offset $tap]}]
  }
  while {$mean < $target - $clock_tap_step / 2 && $added < $clock_tap_rounds} {
    if {$tap in {west east}} {
      set loads [get_pins -of_objects [get_nets clk_tap_${tap}_out] -filter "direction == input"]
    } else {
      set loads [get_pins clk_local_$tap/A]
    }
    delay_clock_pin $loads $clock_delay_buffer clk_delay_$tap [lrange [dict get $taps $tap] 1 2]
    incr added
    estimate_parasitics -placement
    set mean [dict get [lindex [clock_tap_means ss] 0] $tap]
  }
  puts [format "Clock tap %-4s: %d buffers in front of its local tree, %+.1f ps from the tiles' registers" \
    $tap $added [expr {$mean - $tiles}]]
}
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_clock_taps "Clock taps tapped" ss
report_clock_taps "Clock taps tapped" ff

# Time the propagated clocks
# Port delays count from the mean clock arrival at the registers, so the SDC is read again once the tree stands.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc flow/constraints/${level}_func.sdc
report_clock_latency -clock clk
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Balance the gated branches
# The tree builder builds each listed net alone, so a clock gate's registers are not balanced against the free
# registers of the same local tree. Early leaf buffers get a buffer in front (see clock_balance_top.tcl). They
# are measured against the tiles' registers, to which the trunk balances every tap, and the tiles are not
# delayed: measured against the mean of the top's registers, which the end zones' 20 ps aim makes later, the
# balance delayed every tile by 27 ps at SS and undid that aim (run records 26 and 28). The port delays stay as
# read above until the next stage reads the SDC again.
report_clock_balance built ss
balance_clock ss $clock_balance_tolerance $clock_balance_rounds placement $clock_balance_setup_guard "" tiles
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_clock_balance balanced ss
report_clock_balance balanced ff
report_clock_taps "Clock taps balanced" ss
report_clock_taps "Clock taps balanced" ff

# Leave scan enable free, but time nothing from it
# The shift paths then get hold repair too, since they run on the same tree. Both modes hold scan_en by case
# analysis, so no path from the port is timed at sign-off. Timed here, it had one core period to reach the east
# edge (WNS -1430 ps at the SE pins), and setup repair spent itself there and left the functional paths.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
source flow/scripts/repair_top.tcl
delay_short_paths $hold_margin $short_path_cells $short_path_rounds placement $setup_margin $short_path_setup_factor
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells $hold_cells]

# Legalize the repairs
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Connect the new cells' supplies
global_connect

# Route the trunk alone
# Alone on M6 and M7 the trunk runs straight along the spine. The global route stage keeps these guides.
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets [$net getName]
  }
}
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_nets_to_route $trunk_nets
global_route -verbose
puts "Clock trunk: [llength $trunk_nets] nets routed alone"

write_stage cts
