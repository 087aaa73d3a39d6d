# Detailed placement

source flow/scripts/load.tcl
source flow/scripts/vt_recover.tcl
read_stage global_place

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup at both corners
# Synthesis maps to LVT alone, so the short paths take SLVT here.
repair_timing -setup -setup_margin $setup_margin
report_vt_share repaired

# Give back SLVT where the slack allows
recover_vt $vt_recovery_margin placement

# Legalize the resized cells
detailed_placement
check_placement -verbose
report_design_area
report_vt_share placed

# Connect the new cells' supplies
global_connect

write_stage placed
