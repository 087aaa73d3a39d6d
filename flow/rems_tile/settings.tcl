# Tile stage settings

# Cells
set vt_flavours {LVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
set tap_cell TAPCELL_ASAP7_75t_L

# Vt budget
# The specification allows SLVT on 32% of the cells. Synthesis maps to LVT alone, timing repair takes SLVT
# where a path needs it, and the recovery after each repair gives back every SLVT cell that keeps this slack (ps).
set slvt_limit_pct 32
set vt_recovery_margin 25

# Routing layers
set signal_layers M2-M5
set clock_layers M4-M5

# Power grid (um)
# Gaps between strap pairs whose placed current exceeds the mean by this factor get a second pair midway.
set grid_width 0.216
set grid_spacing 0.072
set grid_pitch 2.7
set grid_offset 1.35
set grid_dense_factor 1.0
set grid_activity 0.2

# Global placement
set place_density 0.60

# Fanout limit of every repair
# The register file's read selects reached 163 loads on one buffer after the clock tree stage's repair, which
# read under 320 ps of slew on global routes and 355 to 547 ps once routed (run records 16 and 17). A buffer added
# on the routed database can't fix it, since its new net reads as short until routed, so the nets are split into
# trees from placement on.
set max_fanout 64

# Scan chain, stitched after global placement
set scan_ports {scan_in scan_out}

# Timing repair after placement (ps)
set setup_margin 15

# Clock tree
# Clock wires are estimated as M5, which carries the trunk, since the platform's default is three times as resistive.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Hold repair at both corners
# The top times the tile from its Liberty view, and flat timing found hold inside a block a few ps worse than alone,
# hence the margin (ps). A margin of 8 left 4.3 ps at sign-off (run 06), under the 5 ps that the closure aims at. The hold delay cells are freed for the repair alone, since the platform bars every xp cell,
# and with plain buffers the input pins took three times as many cells.
set hold_margin 14
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global route
set routing_adjustment 0.25

# Filler and decap cells, largest first
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
