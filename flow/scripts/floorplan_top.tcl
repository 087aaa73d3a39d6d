# Top floorplan

source flow/scripts/load.tcl

# Read the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
read_lef $build_dir/route_lef/rems_tile_route.lef
read_verilog $build_dir/synth.v
link_design rems_trig
read_sdc flow/constraints/rems_trig_func.sdc
source $platform_dir/setRC.tcl

# Size the core from the tile
# Two rows of six tiles face each other across the spine, with an end zone at each side. The core is a whole
# number of rows and sites, and the spine takes what is left of its 12 um once the height is rounded down.
set db [ord::get_db]
set block [ord::get_db_block]
set tile_master [$db findMaster rems_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set site [[$db findMaster $tap_cell] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set channel 10.0
set end_zone 37.0
set core_width [expr {ceil((2 * $end_zone + 6 * $tile_width + 5 * $channel) / $site_width) * $site_width}]
set core_height [expr {floor((2 * $tile_height + 12.0) / $row_height) * $row_height}]
set spine [expr {$core_height - 2 * $tile_height}]

# Leave two rows between core and die
# The ports reach 0.2 um into the die on M4 and M5, the layers of the rails' via stacks and the M5 straps. With
# one row, the via stack of an edge rail came within spacing of a port, pdngen removed it (PDN-0195), and a short
# rail in a channel with a single strap of its supply was left floating. Two rows keep every port clear of them.
set margin [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
puts [format "Tile %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um" \
  $tile_width $tile_height $core_width $core_height $die_width $die_height $spine]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Place the tiles in ring order
# Tile j is found by its scan input, scan_in[j], whatever its instance is called. Tiles 0 to 5 run west to east
# in the north row with their pins on the south edge, and tiles 6 to 11 run east to west in the south row,
# mirrored so that their pins face north.
set tiles [dict create]
set south_y $margin
set north_y [expr {$margin + $tile_height + $spine}]
for {set j 0} {$j < 12} {incr j} {
  set tile ""
  foreach iterm [[[$block findBTerm "scan_in\[$j\]"] getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $tile_master} {
      set tile [$iterm getInst]
    }
  }
  if {$tile eq ""} {
    error "no tile takes scan_in\[$j\]"
  }
  dict set tiles $j $tile
  if {$j < 6} {
    set x [expr {$margin + $end_zone + $j * ($tile_width + $channel)}]
    place_macro -macro_name [$tile getName] -location [list $x $north_y] -orientation R0
  } else {
    set x [expr {$margin + $end_zone + (11 - $j) * ($tile_width + $channel)}]
    place_macro -macro_name [$tile getName] -location [list $x $south_y] -orientation MX
  }
  set box [$tile getBBox]
  puts [format "Tile %2d %-20s %s at %.3f %.3f" $j [$tile getName] [$tile getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Block M5 over each tile in the top
# The top reads the tile's LEF without its M5 obstruction and blocks the same area here. The global router
# halves M6 over a macro whose LEF blocks M5 below it (M6 resources 1,210,623 with the tiles against 1,999,131
# without), and M6 is the only horizontal layer over the tile rows. A routing blockage keeps the detailed router
# off the tile's M5 all the same.
set m5 [[ord::get_db_tech] findLayer M5]
set file [open $tile_views/rems_tile.lef]
set tile_lef [read $file]
close $file
if {![regexp {\n  OBS\n.*?\n    LAYER M5 ;\n\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $tile_lef -> x0 y0 x1 y1]} {
  error "$tile_views/rems_tile.lef has no M5 obstruction"
}
dict for {j tile} $tiles {
  set box [$tile getBBox]
  set left [expr {[$box xMin] + [ord::microns_to_dbu $x0]}]
  set right [expr {[$box xMin] + [ord::microns_to_dbu $x1]}]
  switch [$tile getOrient] {
    R0 {
      set bottom [expr {[$box yMin] + [ord::microns_to_dbu $y0]}]
      set top [expr {[$box yMin] + [ord::microns_to_dbu $y1]}]
    }
    MX {
      set bottom [expr {[$box yMax] - [ord::microns_to_dbu $y1]}]
      set top [expr {[$box yMax] - [ord::microns_to_dbu $y0]}]
    }
    default {
      error "tile $j has orientation [$tile getOrient]"
    }
  }
  odb::dbObstruction_create $block $m5 $left $bottom $right $top
}
puts "Blocked M5 over [dict size $tiles] tiles"

# Cut the rows under the tiles
# Without rows, the tiles and a halo of one micron around them are closed to every placer. The halo keeps
# cells off the tile edges, where the pins are reached.
set halo 1.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Fence each unit of the top
# The placers keep other cells out of a fence, so the fences stand 3 um back from the die edges for the port
# buffers and leave a lane beside the tiles for clock and repair buffers. The pass-through registers line
# the side edges, the input and output registers face the spine, the register bank takes the south end of
# the west zone and the trigger the north end of the east zone. The LMS sits at the middle of the spine.
# The core reset synchronizer stays free, so that it settles toward the units that it resets. The core
# registers stay with the bank, because the read multiplexer of an APB access has one core period.
# The twelve tile reset registers join the LMS at the middle of the spine. Free, each settled beside its tile,
# and the tree builder put four of them on leaf buffers with LMS registers 54 to 70 um away, which clocked the
# LMS up to 190 ps after the top's median and left 120 ps of clock slew at those registers (run record 10).
# A reset register has a whole period to reach its tile.
set edge_lane 3.0
set pass_width 6.0
set unit_width 20.0
set west_inner [expr {$margin + $edge_lane + $pass_width}]
set east_inner [expr {$core_right - $edge_lane - $pass_width}]
set spine_bottom [expr {$margin + $tile_height}]
set spine_middle [expr {$spine_bottom + $spine / 2}]
set spine_center [expr {$die_width / 2}]
set zones [list \
  west_pass [list [expr {$margin + $edge_lane}] [expr {$margin + $edge_lane}] \
    $west_inner [expr {$core_top - $edge_lane}]] \
    {u_pass_through/west_stage*} \
  inputs [list $west_inner [expr {$spine_middle - 25}] \
    [expr {$west_inner + $unit_width}] [expr {$spine_middle + 25}]] \
    {u_input_stage/*} \
  bank [list $west_inner [expr {$margin + $edge_lane}] \
    [expr {$west_inner + $unit_width}] [expr {$margin + 40}]] \
    {u_apb_bridge/* u_core_bridge/* u_core_regs/* u_apb_reset_sync/*} \
  east_pass [list $east_inner [expr {$margin + $edge_lane}] \
    [expr {$core_right - $edge_lane}] [expr {$core_top - $edge_lane}]] \
    {u_pass_through/pass_out*} \
  outputs [list [expr {$east_inner - $unit_width}] [expr {$spine_middle - 25}] \
    $east_inner [expr {$spine_middle + 25}]] \
    {u_decoded_output/*} \
  trigger [list [expr {$east_inner - $unit_width}] [expr {$spine_middle + 25}] \
    $east_inner [expr {$core_top - $edge_lane}]] \
    {u_pattern_trigger/*} \
  lms [list [expr {$spine_center - 20}] [expr {$spine_bottom + $halo}] \
    [expr {$spine_center + 20}] [expr {$north_y - $halo}]] \
    {u_lms_update/* g_tile*.tile_rst*} \
]
proc fence {zone box patterns} {
  global block
  set region [odb::dbRegion_create $block $zone]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $zone]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "Zone %-15s %4d instances in %s" $zone $members [lmap value $box {format %.1f $value}]]
  if {$members == 0} {
    error "zone $zone matches no instance"
  }
}
foreach {zone box patterns} $zones {
  fence $zone $box $patterns
}

# Spread ports evenly over part of an edge, on the tracks of one layer
proc spread_pins {ports edge layer from to} {
  global block die_width die_height
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set tracks [$block findTrackGrid $tech_layer]
  if {$edge in {west east}} {
    lassign [$tracks getGridPatternY 0] origin lines step
  } else {
    lassign [$tracks getGridPatternX 0] origin lines step
  }
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set count [llength $ports]
  set pitch [expr {($to - $from) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set wanted [ord::microns_to_dbu [expr {$from + ($i + 0.5) * $pitch}]]
    set position [ord::dbu_to_microns [expr {$origin + round(double($wanted - $origin) / $step) * $step}]]
    switch $edge {
      west {set location [list 0.1 $position]; set size [list 0.2 $width]}
      east {set location [list [expr {$die_width - 0.1}] $position]; set size [list 0.2 $width]}
      south {set location [list $position 0.1]; set size [list $width 0.2]}
      north {set location [list $position [expr {$die_height - 0.1}]]; set size [list $width 0.2]}
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -pin_size $size
  }
  puts [format "Placed %3d pins on the %s edge from %.1f to %.1f um" $count $edge $from $to]
}

# List ports by name, from the lowest bit up
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lmap port [get_ports $pattern] {get_full_name $port}]
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Place the pass-through bus
# Bit k enters and leaves at the same height, so that the bus runs straight across the tile rows, the lower
# half over the south row and the upper half over the north row.
set pass_in [ports_of {pass_in[*]}]
set pass_out [ports_of {pass_out[*]}]
set south_span [list [expr {$margin + 1}] [expr {$spine_middle - 25}]]
set north_span [list [expr {$spine_middle + 25}] [expr {$core_top - 1}]]
spread_pins [lrange $pass_in 0 255] west M4 {*}$south_span
spread_pins [lrange $pass_in 256 end] west M4 {*}$north_span
spread_pins [lrange $pass_out 0 255] east M4 {*}$south_span
spread_pins [lrange $pass_out 256 end] east M4 {*}$north_span

# Place samples, clock and reset beside the spine
# The input registers feed the tiles through the spine, so the samples enter beside it, with the clock
# and reset at its middle.
set samples [ports_of {smp_data[*]}]
set west_middle [concat [lrange $samples 0 95] {smp_valid clk rst_n} [lrange $samples 96 end]]
spread_pins $west_middle west M4 [expr {$spine_middle - 24}] [expr {$spine_middle + 24}]

# Place decoded symbols beside the spine
spread_pins [ports_of {sym_data[*] sym_valid}] east M4 [expr {$spine_middle - 12}] [expr {$spine_middle + 12}]

# Place the trigger over the trigger zone
spread_pins [ports_of {trig_strobe trig_offset[*] trig_count[*]}] north M5 \
  [expr {$core_right - $end_zone + 1}] [expr {$core_right - 1}]

# Place APB, scan enable and the west chains under the bank zone
# Chain 12 holds the west zone's registers, 13 those of the spine and channels, and 15 the APB side.
set west_chains {12 13 15}
set south_west [concat [ports_of {pclk presetn apb_* scan_en}] \
  [lmap j $west_chains {string cat "scan_in\[$j\]"}] [lmap j $west_chains {string cat "scan_out\[$j\]"}]]
spread_pins $south_west south M5 [expr {$margin + 1}] [expr {$margin + $end_zone - 1}]

# Place the east zone's chain under the east zone
# Its ports stand clear of the chain ports of tiles 5 and 6, which take the first channel width of the zone.
spread_pins {scan_in[14] scan_out[14]} south M5 [expr {$core_right - $end_zone + $channel + 1}] [expr {$core_right - 1}]

# Place the tile chains beside their tiles
# Column k holds tiles k and 11 - k. Their chain ports sit on the south edge at the channel east of the
# column, which runs straight up to the tile pins in the spine.
for {set column 0} {$column < 6} {incr column} {
  set channel_x [expr {$margin + $end_zone + ($column + 1) * $tile_width + $column * $channel}]
  set chains [list $column [expr {11 - $column}]]
  set ports [concat [lmap j $chains {string cat "scan_in\[$j\]"}] [lmap j $chains {string cat "scan_out\[$j\]"}]]
  spread_pins $ports south M5 [expr {$channel_x + 1}] [expr {$channel_x + $channel - 1}]
}

# Insert the pass-through repeaters
# Each net from the west stage to the east stage crosses the array on M6, and one buffer in the middle channel
# halves it. A bit's repeater is fenced in the part of the channel beside the tile row that its ports face.
# The fences take the middle half of the channel, so that clock and repair buffers keep a lane on each side.
set channel_middle [expr {([ord::dbu_to_microns [[[dict get $tiles 2] getBBox] xMax]] \
  + [ord::dbu_to_microns [[[dict get $tiles 3] getBBox] xMin]]) / 2}]
set channel_west [expr {$channel_middle - $channel / 4}]
set channel_east [expr {$channel_middle + $channel / 4}]
set repeaters [dict create south 0 north 0]
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getName] ne "east_pass"} continue
  set port ""
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
        set port [lindex [[$output getNet] getBTerms] 0]
      }
    }
  }
  if {$port eq ""} {
    error "no port takes the output of [$inst getName]"
  }
  set side [expr {[[$port getBBox] yMin] < [ord::microns_to_dbu $spine_bottom] ? "south" : "north"}]
  insert_buffer -buffer_cell $pass_repeater -net [get_nets [[[$inst findITerm D] getNet] getName]] \
    -buffer_name ${side}_pass_repeater -net_name ${side}_pass_repeated
  dict incr repeaters $side
}
puts "Inserted [dict get $repeaters south] repeaters beside the south row and [dict get $repeaters north] beside the north row"
fence south_repeaters [list $channel_west [expr {$margin + $edge_lane}] $channel_east $spine_bottom] {*/south_pass_repeater*}
fence north_repeaters [list $channel_west $north_y $channel_east [expr {$core_top - $edge_lane}]] {*/north_pass_repeater*}

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is not placed"
  }
}

write_stage floorplan
