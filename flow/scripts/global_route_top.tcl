# Top global route

source flow/scripts/load.tcl
set ::clock_tree_built 1
read_stage cts "" placement

# Leave scan enable free, but time nothing from it
# Both modes hold scan_en by case analysis, so its own paths are never timed at sign-off, while the shift paths
# get hold repair here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Route on M2 to M7
# The tiles block M1 to M5, so over the tile rows the top has only M6 and M7. The stage stops on any overflow,
# with the congestion report written.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $build_dir/congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the global routes, then route again from the start
# The incremental reroute stopped on a gcell edge whose usage had wrapped below zero (GRT-0229, usage 65535 at
# the east zone), so the repaired design is routed afresh, which takes about a minute without overflow. A fresh
# route moves the clock's leaf wires and the long nets, and the first reroute left setup 100 ps worse than the
# repair had seen, so the repair runs again on the new routes.
source flow/scripts/repair_top.tcl
for {set pass 1} {$pass <= 2} {incr pass} {
  puts "Repair pass $pass"
  repair_top_timing global_routing $setup_margin $short_path_rounds $short_path_setup_factor
  global_route -congestion_report_file $build_dir/congestion_repaired.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage global_route
