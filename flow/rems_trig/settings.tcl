# Top stage settings

# Cells
# SLVT is read but kept out of every repair until the routed Vt swap, which alone may use it.
set vt_flavours {LVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* *_ASAP7_75t_SL}
set tap_cell TAPCELL_ASAP7_75t_L

# Tile views
# TILE_VIEW_DIR can name another folder of tile views with the same file names.
set tile_views build/rems_tile/views
if {[info exists ::env(TILE_VIEW_DIR)]} {
  set tile_views $::env(TILE_VIEW_DIR)
}
set block_libraries [dict create \
  ss $tile_views/rems_tile_ss.lib \
  tt $tile_views/rems_tile_tt.lib \
  ff $tile_views/rems_tile_ff.lib]

# Pass-through repeater in the middle channel
set pass_repeater BUFx4f_ASAP7_75t_L

# Routing layers
# M8 and M9 carry only the power mesh.
set signal_layers M2-M7
set clock_layers M4-M7

# Broadcast trunk buffer
set trunk_buffer BUFx4f_ASAP7_75t_L
# A chain's driver that is a weaker buffer or inverter becomes one of these.
set trunk_root_inverter INVx4_ASAP7_75t_L
set trunk_root_buffer BUFx4f_ASAP7_75t_L

# Global placement
set place_density 0.60

# Timing repair after placement (ps)
set setup_margin 10

# Clock tree
# Clock wires are estimated as M5, since the platform's default is three times as resistive as the top's clock layers.
set clock_wire_layer M5

# Clock trunk
# The trunk's buffers drive up to 133 um of M6 each. Its wires are five times the minimum width, with twice the
# minimum spacing, on M6 and M7.
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_width {M6 0.16 M7 0.16}
set clock_trunk_spacing {M6 0.064 M7 0.064}

# Layers of the trunk's global route
# The trunk is routed alone first, east-west on M6 and north-south on M7, and keeps those guides.
set clock_trunk_layers M6-M7

# Lane at the die edge that takes the clk port's buffer and the end zones' taps (um)
set clock_edge_lane 3.0

# Tile clock buffer
# The tile's clk pin is 11 fF in the routed view and about 400 fF in the placed one, which lumps the tile's ideal
# clock net. This buffer keeps the placed view's slew at 346 ps (430 ps with BUFx16f).
set tile_clock_buffer BUFx24_ASAP7_75t_L

# Local trees under the taps
# Each tap's local root drives the root buffer of the tree that the tree builder makes for the top's registers
# there. Delay buffers between the tap and the local root bring its registers to the tiles' registers, within
# half a buffer's delay at SS.
set clock_local_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx12f_ASAP7_75t_L
set clock_tap_step 20
set clock_tap_rounds 12

# Route offset of the end zones' local trees (ps)
# Against the tiles' registers, the routed end zones' registers come earlier than the placement estimate after
# the tree puts them, since the estimate takes every clock wire as M5 and their long branches route on M6 and M7:
# 14.8 ps (west) and 15.6 ps (east) on the final top of run record 28, where the balance no longer delays the
# tiles (20.5 and 23.4 ps in run record 24, where it did). The tree aims them this much later.
set clock_tap_route_offset {west 15 east 15}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Leaf clusters (um)
# With the default 50 um, long leaf nets in the end zones got repair buffers of their own, and on the placed tile's
# views the top's registers spread over 124 ps at SS (5% to 95%). Clusters of 30 um brought that to 89 ps.
set clock_cluster_size 12
set clock_cluster_diameter 30

# Clock balance after the tree (ps)
# Leaf buffers of these sizes, and tiles, whose registers are clocked more than the tolerance before the mean of
# the top's registers at SS get a buffer in front, up to one a round.
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_balance_tolerance 20
set clock_balance_rounds 4

# Slack that a group of registers or a tile must keep to be clocked later by the balance (ps)
# A balance buffer delays its registers by about 20 ps at SS. The setup guard is checked on the paths that start
# at the group, after the tree and on the routed database. The hold guard is checked on the paths that end at the
# group only on the routed database, where the repair that follows reads the balance buffers' new nets as short.
set clock_balance_setup_guard 30
set clock_balance_hold_guard 30

# Hold repair at both corners (ps)
# The hold delay cells are freed for the repair alone, since the platform bars every xp cell.
set hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Clock balance on the routed database
# The trunk balances the tree to its own plan, and the routed ECO keeps every clock wire, so the routed balance is
# off.
set routed_clock_balance 0

# Hold margin of the repair on the routed database (ps)
# The ECO routes again only the changed nets and those over changed cells, and holds every other net's wires, so
# after its repair only the data side of a hold path moves, mostly in the new nets that the repair reads as short.
# Repaired to 10 ps on release 1.3's routed top, the route took at most 1.7 ps of hold at FF from the endpoints
# left within 2 ps of the margin and 2.4 ps from those within 12 ps, and every endpoint kept +9.7 ps (run record
# 35); at 18 ps the same losses were 3.0 and 5.2 ps (run record 34). The margin is the +5 ps that a release keeps
# at FF plus twice the larger loss at 10 ps, rounded up.
set routed_hold_margin 10

# Reach of a new or changed cell in the routed ECO (um)
# The ECO routes a net again when its M1 or M2 wire or a via from M1 to M3 lies this close to a new or changed
# cell, and holds the wires of every other net whose pins it did not change. 0.3 um covers M2's end-of-line
# keep-out and two of its tracks either side of a cell. With no reach, 10 violations between new nets and held
# wires, most on M2, stayed from the router's fourth pass on (run record 31).
set routed_eco_reach 0.3

# Delay cells for short paths, with their delay at the fast corner and a light load (ps)
set short_path_cells {HB1xp67_ASAP7_75t_L 12 HB2xp67_ASAP7_75t_L 18 HB3xp67_ASAP7_75t_L 25 HB4xp67_ASAP7_75t_L 32}
set short_path_rounds 4

# Setup guard of the delay cells for short paths
# A delay cell goes in only where the path's setup slack exceeds this factor times its listed delay plus the
# setup margin. 3.5 is the ratio of an HB cell's delay at SS to its listed delay at FF on a light load.
set short_path_setup_factor 3.5

# Delay cells on the routed database
# On run 16's top the ECO's four rounds stacked up to three delay cells on one scan input (HB4, HB4, HB2: 330 ps
# at SS against 82 ps listed at FF, a ratio of 4.0), because a new cell's net has no extracted parasitics and
# reads as short in each later round. After the fresh route five endpoints missed setup by up to 22.2 ps. The
# routed ECO therefore makes one round, counts a ratio of 4.5, and keeps 25 ps of setup slack in its hold repair,
# which covers the 14 to 25 ps that the route changed hold by in runs 13 and 16.
set routed_short_path_rounds 1
set routed_short_path_setup_factor 4.5
set routed_setup_guard 25

# Slew margin of design repair on the routed database (%)
# A route of every signal net took a tile output's net to the neighbour exchange from 253.6 ps of slew at SS to
# 323.6 ps on the clean build of 5877355 (run record 17), so nets over 224 ps are buffered there. The ECO now routes
# only changed nets again, but a new net is still read as short until it is routed.
set routed_slew_margin 30

# Vt swap on the routed database (ps)
# After the ECO's route, cells on paths under the setup margin at SS go to SLVT, which keeps the wires. No swap
# may leave a path under the hold margin at SS or FF.
set vt_swap_setup_margin 15
set vt_swap_hold_margin 10

# Global route derating by layer
# M2 in the spine and the end zones gives most of its tracks to the cells' pins, while M6 and M7 over the tile
# rows carry long straight buses and no pins.
set routing_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.25 M6 0.1 M7 0.1}

# Filler and decap cells, largest first
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Legalization reach (um)
# Repair buffers on nets that cross the array can land over a tile, up to half a tile from the nearest row.
set max_displacement {60 45}

# Slew margin of design repair (%)
# Without it, repair counted the tap broadcast nets, which span the spine to all twelve tiles, as repaired while
# they stayed 20 ps over the 320 ps limit.
set slew_margin 20
