# Setup repair on the routed database

source flow/scripts/load.tcl
source flow/scripts/vt_recover.tcl
source flow/scripts/vt_speed_up.tcl
set ::clock_tree_built 1
read_stage eco "" extracted

# Report setup at SS and hold at FF
proc report_slack {label} {
  set setup [get_property [find_timing_paths -corner ss -path_delay max] slack]
  set hold [get_property [find_timing_paths -corner ff -path_delay min] slack]
  puts [format "vt_swap %s: setup at ss %.1f ps, hold at ff %.1f ps" $label $setup $hold]
}
report_slack before

# Swap by Vt and extract again until no path is short
# The hold repair of the ECO reroutes every net, which moves the setup slack of the routed database. Only
# footprint-equal swaps are made here, so the wires stay, and each round is timed on a fresh extraction. The
# margin covers the coupling of the top's M6 wires over the tile, which the tile's extraction can't see: the bound
# took 16 ps from a register-file read in run 13 and 20.3 ps in run 20, where a margin of 20 ps left -0.2 ps. With a
# margin of 30 ps it took 24.3 ps from another read on run 20's top, leaving +5.7 ps. A margin of 40 ps keeps the
# 10 ps that closure aims at, and some room for the M6 of the next top, which the tile can't see when it is built.
set setup_margin 40
for {set round 1} {$round <= 4} {incr round} {
  set swapped [speed_up_by_vt ss $setup_margin]
  puts "vt_swap round $round: $swapped cells to SLVT"
  if {$swapped == 0} break
  extract_routed_parasitics vt_swap
  report_slack "round $round"
}

# List the swaps
# Extraction drops the router's patches from the database, so this session writes no database. The list is
# applied to the routed database in a session of its own.
set list [open $build_dir/vt_swap.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $list [list [$inst getName] [[$inst getMaster] getName]]
}
close $list
report_vt_share vt_swap
