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
reason = "the ECO adds the 34 flip-flops of HOLDOFF, the holdoff counter and the commit delay as new sinks of six leaf nets of the free clock tree, and removes the 285 gates of the old cones that the patch leaves without loads; every other start cell keeps its master and place, and every other clock sink its net"
# The new flip-flops, then the removed gates, written by flow/scripts/eco_frozen_except.py from the ECO's list of
# removed gates (build/rems_trig_eco/removed.txt) of run record 38
except = [
  "u_core_regs.holdoff*", "u_pattern_trigger.holdoff_left*", "u_pattern_trigger.commit_delay*", "u_core_bridge._195_",
  "u_core_bridge._196_", "u_core_bridge._197_", "u_core_bridge._198_", "u_core_bridge._199_",
  "u_core_bridge._200_", "u_core_bridge._201_", "u_core_bridge._202_", "u_core_bridge._203_",
  "u_core_bridge._204_", "u_core_bridge._205_", "u_core_bridge._206_", "u_core_bridge._207_",
  "u_core_bridge._208_", "u_core_bridge._209_", "u_core_bridge._210_", "u_core_bridge._211_",
  "u_core_bridge._212_", "u_core_bridge._213_", "u_core_bridge._214_", "u_core_bridge._215_",
  "u_core_bridge._216_", "u_core_bridge._217_", "u_core_bridge._218_", "u_core_bridge._219_",
  "u_core_bridge._220_", "u_core_bridge._221_", "u_core_bridge._222_", "u_core_bridge._223_",
  "u_core_bridge._224_", "u_core_bridge._225_", "u_core_bridge._226_", "u_core_bridge._227_",
  "u_core_bridge._228_", "u_core_bridge._229_", "u_core_bridge._230_", "u_core_bridge._231_",
  "u_core_bridge._236_", "u_core_bridge._237_", "u_core_regs._0936_", "u_core_regs._0937_",
  "u_core_regs._0938_", "u_core_regs._0939_", "u_core_regs._0940_", "u_core_regs._0941_",
  "u_core_regs._0942_", "u_core_regs._0943_", "u_core_regs._0944_", "u_core_regs._0945_",
  "u_core_regs._0946_", "u_core_regs._0947_", "u_core_regs._0948_", "u_core_regs._0949_",
  "u_core_regs._0950_", "u_core_regs._0951_", "u_core_regs._0952_", "u_core_regs._0953_",
  "u_core_regs._0954_", "u_core_regs._0955_", "u_core_regs._0959_", "u_core_regs._0960_",
  "u_core_regs._0961_", "u_core_regs._0962_", "u_core_regs._0963_", "u_core_regs._0964_",
  "u_core_regs._0965_", "u_core_regs._0966_", "u_core_regs._0967_", "u_core_regs._0968_",
  "u_core_regs._0970_", "u_core_regs._0971_", "u_core_regs._0972_", "u_core_regs._0976_",
  "u_core_regs._0977_", "u_core_regs._0978_", "u_core_regs._0979_", "u_core_regs._0980_",
  "u_core_regs._0982_", "u_core_regs._0983_", "u_core_regs._0984_", "u_core_regs._0989_",
  "u_core_regs._0990_", "u_core_regs._0991_", "u_core_regs._0992_", "u_core_regs._0993_",
  "u_core_regs._0996_", "u_core_regs._0997_", "u_core_regs._0998_", "u_core_regs._0999_",
  "u_core_regs._1001_", "u_core_regs._1002_", "u_core_regs._1004_", "u_core_regs._1005_",
  "u_core_regs._1007_", "u_core_regs._1008_", "u_core_regs._1009_", "u_core_regs._1010_",
  "u_core_regs._1011_", "u_core_regs._1012_", "u_core_regs._1013_", "u_core_regs._1014_",
  "u_core_regs._1015_", "u_core_regs._1016_", "u_core_regs._1017_", "u_core_regs._1018_",
  "u_core_regs._1019_", "u_core_regs._1020_", "u_core_regs._1021_", "u_core_regs._1022_",
  "u_core_regs._1023_", "u_core_regs._1024_", "u_core_regs._1025_", "u_core_regs._1027_",
  "u_core_regs._1028_", "u_core_regs._1029_", "u_core_regs._1030_", "u_core_regs._1031_",
  "u_core_regs._1032_", "u_core_regs._1033_", "u_core_regs._1034_", "u_core_regs._1035_",
  "u_core_regs._1036_", "u_core_regs._1037_", "u_core_regs._1038_", "u_core_regs._1039_",
  "u_core_regs._1049_", "u_core_regs._1050_", "u_core_regs._1051_", "u_core_regs._1052_",
  "u_core_regs._1053_", "u_core_regs._1058_", "u_core_regs._1059_", "u_core_regs._1060_",
  "u_core_regs._1061_", "u_core_regs._1062_", "u_core_regs._1063_", "u_core_regs._1064_",
  "u_core_regs._1065_", "u_core_regs._1066_", "u_core_regs._1067_", "u_core_regs._1068_",
  "u_core_regs._1069_", "u_core_regs._1070_", "u_core_regs._1071_", "u_core_regs._1072_",
  "u_core_regs._1073_", "u_core_regs._1074_", "u_core_regs._1075_", "u_core_regs._1076_",
  "u_core_regs._1077_", "u_core_regs._1078_", "u_core_regs._1079_", "u_core_regs._1080_",
  "u_core_regs._1081_", "u_core_regs._1082_", "u_core_regs._1099_", "u_core_regs._1100_",
  "u_core_regs._1101_", "u_core_regs._1102_", "u_core_regs._1103_", "u_core_regs.wire16094",
  "u_core_regs.wire16095", "u_core_regs.wire16096", "u_core_regs.wire16097", "u_core_regs.wire16098",
  "u_core_regs.wire16099", "u_core_regs.wire16100", "u_core_regs.wire16101", "u_core_regs.wire16102",
  "u_core_regs.wire16103", "u_core_regs.wire16104", "u_core_regs.wire16105", "u_core_regs.wire16106",
  "u_core_regs.wire16107", "u_core_regs.wire16108", "u_core_regs.wire16109", "u_core_regs.wire16110",
  "u_core_regs.wire16111", "u_core_regs.wire16112", "u_core_regs.wire16113", "u_core_regs.wire16114",
  "u_core_regs.wire16115", "u_core_regs.wire16116", "u_core_regs.wire16117", "u_core_regs.wire16118",
  "u_core_regs.wire16119", "u_core_regs.wire16120", "u_core_regs.wire16121", "u_core_regs.wire16122",
  "u_core_regs.wire16123", "u_core_regs.wire16124", "u_core_regs.wire16125", "u_core_regs.wire16126",
  "u_core_regs.wire16130", "u_core_regs.wire16131", "u_core_regs.wire16132", "u_core_regs.wire16133",
  "u_core_regs.wire16134", "u_core_regs.wire16135", "u_core_regs.wire16136", "u_core_regs.wire16137",
  "u_core_regs.wire16138", "u_core_regs.wire16139", "u_core_regs.wire16140", "u_core_regs.wire16141",
  "u_core_regs.wire17596", "u_core_regs.wire17597", "u_core_regs.wire17598", "u_core_regs.wire17599",
  "u_pattern_trigger._3864_", "u_pattern_trigger._3874_", "u_pattern_trigger._3875_", "u_pattern_trigger._3876_",
  "u_pattern_trigger._3877_", "u_pattern_trigger._3878_", "u_pattern_trigger._3879_", "u_pattern_trigger._3880_",
  "u_pattern_trigger._3881_", "u_pattern_trigger._3882_", "u_pattern_trigger._3883_", "u_pattern_trigger._3884_",
  "u_pattern_trigger._3885_", "u_pattern_trigger._3887_", "u_pattern_trigger._3888_", "u_pattern_trigger._3889_",
  "u_pattern_trigger._3890_", "u_pattern_trigger._3891_", "u_pattern_trigger._3892_", "u_pattern_trigger._3893_",
  "u_pattern_trigger._3894_", "u_pattern_trigger._3895_", "u_pattern_trigger._3896_", "u_pattern_trigger._3897_",
  "u_pattern_trigger._3898_", "u_pattern_trigger._3899_", "u_pattern_trigger._3900_", "u_pattern_trigger._3901_",
  "u_pattern_trigger._3902_", "u_pattern_trigger._3903_", "u_pattern_trigger._3904_", "u_pattern_trigger._3905_",
  "u_pattern_trigger._3906_", "u_pattern_trigger._3907_", "u_pattern_trigger._3908_", "u_pattern_trigger._3909_",
  "u_pattern_trigger._3910_", "u_pattern_trigger._3911_", "u_pattern_trigger._3912_", "u_pattern_trigger._3913_",
  "u_pattern_trigger._3914_", "u_pattern_trigger._3915_", "u_pattern_trigger._3916_", "u_pattern_trigger._3917_",
  "u_pattern_trigger._3918_", "u_pattern_trigger._3919_", "u_pattern_trigger._3920_", "u_pattern_trigger._3921_",
  "u_pattern_trigger._3922_", "u_pattern_trigger._3923_", "u_pattern_trigger._3924_", "u_pattern_trigger._3925_",
  "u_pattern_trigger._3926_", "u_pattern_trigger._3927_", "u_pattern_trigger._3928_", "u_pattern_trigger._6938_",
  "u_pattern_trigger._6939_", "u_pattern_trigger._7067_", "u_pattern_trigger._7068_", "u_pattern_trigger._7069_",
  "u_pattern_trigger._7070_", "u_pattern_trigger._7071_", "u_pattern_trigger._7072_", "u_pattern_trigger._7073_",
  "u_pattern_trigger._7074_", "u_pattern_trigger._7075_", "u_pattern_trigger._7076_", "u_pattern_trigger._7077_",
  "u_pattern_trigger._7078_", "u_pattern_trigger._7079_", "u_pattern_trigger._7080_", "u_pattern_trigger._7085_",
  "u_pattern_trigger._7086_", "u_pattern_trigger._7087_", "u_pattern_trigger._7088_", "u_pattern_trigger._7089_",
]
