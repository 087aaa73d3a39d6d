# Top detailed placement

source flow/scripts/load.tcl
read_stage global_place

# Legalize
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair slew and setup at both corners
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin

# Legalize the repairs
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Connect the new cells' supplies
global_connect

write_stage placed
