# Top global placement

source flow/scripts/load.tcl
read_stage scan

# Leave scan enable free
# With scan_en held by case analysis, port buffering skips it and its fanout to every scan flip-flop is not repaired.
unset_case_analysis [get_ports scan_en]

# Place for timing and routability
# The placer's own timing repair stays virtual. Kept, it removes every buffer before it buffers again, the
# pass-through repeaters too, and leaves its buffers at the channel's edge over the tiles, where none can be legalized.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# Stitch the top's scan chains
source flow/scripts/scan_stitch_top.tcl

# Chain the broadcasts along the spine
source flow/scripts/broadcast_top.tcl

# Buffer the ports
buffer_ports -inputs -outputs
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -slew_margin $slew_margin

# Connect the new cells' supplies
global_connect
report_design_area

write_stage global_place
