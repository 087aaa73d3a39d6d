# Top power grid

source flow/scripts/load.tcl
read_stage floorplan

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the zones, spine and channels
# M5 straps stop at the tile halos, where the tiles carry their own M5 grid.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Straps over the whole die
# M6 crosses every tile's M5 straps, and M7 takes the current across to the mesh above.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
# Space the V6 cuts 78 nm apart, because the default arrays break the deck's V6 spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Power mesh for the bumps
# M9 straps of one supply lie 50 um apart, on the columns of that supply's bumps, each 1.96 um wide, just under
# the deck's 2 um limit, and centred where the 1.6 um straps of run record 10 were, so that each bump's feed
# points stay on its strap. M8 carries the current across to them with a strap of each supply every 12.5 um.
# With 1.6 um straps every 25 um on both layers, the routed top dropped 2.2% on VSS, most at the west end,
# whose nearest VSS bumps stand 50 um in from the edge (run record 10).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 5.7
add_pdn_stripe -grid top -layer M9 -width 1.96 -spacing 23.04 -pitch 50 -offset 24.55 -starts_with POWER
add_pdn_connect -grid top -layers {M7 M8}
# Space the V8 cuts 114 nm apart, because the default arrays break the layout's wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles from the M6 straps
define_pdn_grid -name tiles -macro -cells rems_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

# Check the grid
# M8 and M9 have no resistance in the platform, which stops the grid analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts "Power grid $net connected"
}

write_stage pdn
