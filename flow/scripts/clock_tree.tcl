# Clock tree

source flow/scripts/load.tcl
source flow/scripts/vt_recover.tcl
read_stage grid

# Report the clock's sinks
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
puts "Clock clk reaches [llength [all_registers -clock_pins]] register clock pins behind [llength $gates] clock gates"

# Build the tree
# Every register hangs on one tree from the pin at the middle of the south edge, with the register file's word
# gates as its only inner sinks, so that the pin registers along that edge see the same latency as the core.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# Legalize the tree
detailed_placement

# Time the propagated clocks
# Port delays count from the mean clock arrival at the registers, so the SDC is read again once the tree stands.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc flow/constraints/${level}_func.sdc
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells $hold_cells]

# Give back SLVT where the slack allows
recover_vt $vt_recovery_margin placement

# Legalize the repairs
# No stage mirrors cells. The next legalization sets the orientations back anyway, and in one of three builds the
# mirroring flipped a cell whose two orientations were equal in wire length, which changed every later stage.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_design_area
report_vt_share cts

# Connect the new cells' supplies
global_connect

write_stage cts
