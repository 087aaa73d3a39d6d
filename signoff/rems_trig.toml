# Rems-TRIG top: sign-off configuration

include = ["signoff/rems_trig.limits.toml", "signoff/rems_trig_top.toml"]
design = "design.json"

# Stage of the top's database and the folder of the tile's views
[vars]
stage = "final"
tile_views = "build/rems_tile/views"
tile_lef = "build/rems_trig/route_lef/rems_tile_route.lef"

[files]
synth = "build/rems_trig/synth.v"
odb = "build/rems_trig/$stage.odb"
gds = "build/rems_trig/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rems_trig_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rems_trig_shift.sdc"]
