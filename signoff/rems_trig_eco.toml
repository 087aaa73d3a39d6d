# Rems-TRIG top, release 1.5: sign-off configuration of the holdoff ECO

include = ["signoff/rems_trig.limits.toml", "signoff/rems_trig_top.toml"]
design = "eco/design.json"

# Stage of the ECO top's database and the folder of the tile's views
[vars]
stage = "final"
tile_views = "build/rems_tile/views"
tile_lef = "build/rems_trig/route_lef/rems_tile_route.lef"

# The patched RTL's synthesis, and the ECO on release 1.4's final top
[files]
synth = "build/rems_trig_eco/synth.v"
odb = "build/rems_trig_eco/$stage.odb"
gds = "build/rems_trig_eco/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rems_trig_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rems_trig_shift.sdc"]

# Size of the patch, from the cone plan and the third trial of the ECO (Rems-TRIG specification, section
# Functional ECO (release 1.5))
[[goal]]
figure = "cells_added"
max = 580

[[goal]]
figure = "cells_removed"
max = 315

[[goal]]
figure = "nets_rerouted"
max = 4000

# What the ECO keeps of release 1.4's final top
[frozen]
start = "build/rems_trig/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
