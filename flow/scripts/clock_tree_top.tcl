# Top clock tree

source flow/scripts/load.tcl
source flow/scripts/clock_balance_top.tcl
read_stage placed

# Compare each tile's registers with the top's own
# A tile's registers are clocked at its pin's arrival plus its insertion delay. Both are reported against the mean
# arrival at the top's clk registers.
proc report_tile_balance {} {
  global corners
  set tiles [get_cells -filter "ref_name == rems_tile" *]
  set tile_clocks [get_pins -of_objects $tiles -filter "name == clk"]
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne "rems_tile"} {
      lappend registers $pin
    }
  }
  foreach corner $corners {
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [clock_arrival $pin $corner]}]
    }
    set mean [expr {$total / [llength $registers]}]
    set insertion [tile_insertion $corner]
    puts [format "Clock at %s: mean of %d top registers %.1f ps, tile insertion %.1f ps" \
      $corner [llength $registers] $mean $insertion]
    foreach pin $tile_clocks {
      set arrival [clock_arrival $pin $corner]
      puts [format "  %-22s pin %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" [get_full_name $pin] \
        $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
    }
  }
}

# Report the clock's sinks
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
puts "Clock clk reaches [llength [all_registers -clock clk -clock_pins]] register and tile clock pins behind [llength $gates] clock gates"
puts "Clock pclk reaches [llength [all_registers -clock pclk -clock_pins]] register clock pins"

# Drive each tile's clock pin from a buffer of its own
# The placed tile's view puts the tile's whole ideal clock net on its clk pin, about 400 fF. The tree builder put
# the tile pins and the clock gates on one macro tree with up to four pins to a leaf buffer. Those pins saw their
# clock 0.9 to 2.3 ns late, and latency balancing delayed the rest of the tree to match with 780 delay buffers. A
# buffer in the spine beside each pin keeps that load off the tree, whatever view is read.
set block [ord::get_db_block]
set spine_middle [expr {[ord::dbu_to_microns [[$block getDieArea] dy]] / 2}]
foreach tile [get_cells -filter "ref_name == rems_tile" *] {
  set name [get_full_name $tile]
  regexp {\[(\d+)\]} $name -> index
  lassign [[[sta::sta_to_db_inst $tile] findITerm clk] getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  insert_buffer -buffer_cell $tile_clock_buffer -load_pins [get_pins $name/clk] \
    -location [list $x [expr {($y + $spine_middle) / 2}]] \
    -buffer_name tile_clock_buffer_$index -net_name tile_clock_$index
}
puts "Inserted [llength [get_cells tile_clock_buffer_*]] tile clock buffers"

# Build the tree
# The top's registers, its clock gates and the tiles' clock buffers hang on one tree from the clk port on the west
# edge. The tree builder balances each tile by its buffer's arrival plus the insertion delay of its view.
# Obstruction awareness is off. With it, every branch buffer that fell on a tile went to the spine, and the
# branches to the corners of the end zones took one to two buffer stages more than the rest. Their port
# registers came 48 ps after the mean at SS after the tree (run 18, wires estimated), and 45.0 ps on the routed top,
# against 45.2 ps allowed. Without it the branch buffers are legalized into the nearest channel, and the latest
# port register came 26 ps after the mean on the same placement.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets \
  -no_obstruction_aware

# Mend the long branches
source flow/scripts/clock_repair_top.tcl
set_propagated_clock [all_clocks]
move_stray_sinks $clock_cluster_diameter
tap_late_leaves clk_regs ss $clock_repeater_reach $clock_balance_tolerance $clock_balance_buffer
repeat_clock_nets $clock_repeater_slew $clock_repeater_reach $clock_repeater_buffer $clock_repeater_rounds

# Legalize the tree
detailed_placement -max_displacement $max_displacement

# Time the propagated clocks
# Port delays count from the mean clock arrival at the registers, so the SDC is read again once the tree stands.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc flow/constraints/${level}_func.sdc
report_clock_latency -clock clk
report_clock_skew
report_clock_skew -include_internal_latency
report_tile_balance
report_worst_slack -max
report_worst_slack -min

# Balance the tree
# Early leaf buffers and tiles get a buffer in front (see clock_balance_top.tcl). The port delays stay as read
# above, from the mean before the balance, until the next stage reads the SDC again.
report_clock_balance built ss
balance_clock ss $clock_balance_tolerance $clock_balance_rounds placement $clock_balance_setup_guard ""
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_clock_balance balanced ss
report_clock_balance balanced ff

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

write_stage cts
