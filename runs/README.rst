Rems-TRIG runs
==============

Each row is one run that decided something. Slack is at SS with the functional
constraints, hold at FF. Placement figures use ideal clocks and estimated
wires. Area is cells and taps. Each record gives the tool's lines, the cause
and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Tap count, five taps
     - tile
     - placed
     - +77.1 ps
     - 0
     - not timed
     - not routed
     - not run
     - 1,676 um2
     - 01_tile_tap_count
   * - Tap count, six taps
     - tile
     - placed
     - +55.5 ps
     - 0
     - not timed
     - not routed
     - not run
     - 2,245 um2
     - 01_tile_tap_count
   * - Five taps, LVT only
     - tile
     - placed
     - -43.6 ps
     - -504.8 ps
     - not timed
     - not routed
     - not run
     - 1,681 um2
     - 02_tile_sum_stage_and_vt
   * - Six taps, sized core
     - tile
     - placed
     - -39.6 ps
     - -409.8 ps
     - not timed
     - not routed
     - not run
     - 2,258 um2
     - 02_tile_sum_stage_and_vt
   * - Four read levels
     - tile
     - clock tree
     - +17.0 ps
     - 0
     - +7.5 ps
     - not routed
     - not run
     - 2,354 um2
     - 02_tile_sum_stage_and_vt
   * - Four read levels
     - tile
     - global route
     - +0.6 ps
     - 0
     - -4.6 ps
     - 0
     - not run
     - 2,322 um2
     - 04_tile_global_route
   * - Routed tile, ECO rerouted
     - tile
     - ECO
     - -22.8 ps
     - -194.0 ps
     - +4.3 ps
     - 0
     - 0
     - 2,356 um2
     - 06_tile_route_to_gds
   * - Routed tile, Vt swap, sign-off
     - tile
     - GDS, SIGNOFF PASS
     - +10.1 ps
     - 0
     - +4.3 ps
     - 0
     - 0
     - 2,356 um2
     - 06_tile_route_to_gds
   * - Five-tap tile views
     - top
     - placed
     - +31.4 ps
     - 0
     - not timed
     - not routed
     - not run
     - not recorded
     - 03_top_first_placement
   * - Six-tap tile views
     - top
     - placed
     - +10.7 ps
     - 0
     - +0.5 ps
     - not routed
     - not run
     - 2,691 um2
     - 05_top_placement_six_taps
   * - Top clock tree, routed tile views
     - top
     - clock tree
     - -73.9 ps
     - -876.6 ps
     - -11.5 ps
     - 105,875
     - not run
     - 3,187 um2
     - 07_top_clock_tree_and_congestion
   * - make signoff, clean checkout
     - tile
     - GDS, SIGNOFF PASS
     - +10.1 ps
     - 0
     - +4.3 ps
     - 0
     - 0
     - 2,329 um2 (cells)
     - 08_make_signoff_clean_checkout
   * - Top global route, trunks and M5 blockage
     - top
     - global route
     - -51.2 ps
     - -142.4 ps
     - -19.2 ps
     - 0
     - not run
     - 3,158 um2
     - 09_top_global_route
   * - Top detailed route, ECO, GDS, sign-off
     - top
     - GDS, SIGNOFF OPEN
     - -21.0 ps
     - -33.9 ps
     - +7.0 ps
     - 0
     - 0
     - 2,891 um2 (cells)
     - 10_top_route_to_gds
   * - make signoff, clean checkouts of aa689d1 and a55d285
     - both
     - tile GDS; top global route (aa689d1) and detailed route (a55d285) not finished
     - not timed
     - not timed
     - not timed
     - 0 (a55d285)
     - 913 or more (a55d285, stopped)
     - not recorded
     - 11_make_signoff_after_routing
   * - Top second pass: reset fence, clock balance, mesh, held-word bound
     - top
     - GDS, SIGNOFF FAIL (ir pending row, record)
     - -47.9 ps
     - -299.3 ps
     - -12.6 ps
     - 0
     - 0
     - 2,997 um2 (cells)
     - 12_top_second_pass
   * - Top third pass: slack-guarded clock balance, strong broadcast drivers
     - top
     - GDS, SIGNOFF FAIL (two pending rows of run 12 left over; hold open)
     - +1.6 ps
     - 0
     - -16.7 ps (1)
     - 0
     - 0
     - 2,995 um2 (cells)
     - 13_top_third_pass
   * - make signoff, clean checkout of 4224b80
     - both
     - GDS at both levels; tile PASS, top OPEN, flat timing FAIL (1 of 16 steps)
     - -61.3 ps
     - -159.6 ps
     - -10.6 ps (9)
     - 0
     - 0
     - 3,017 um2 (cells)
     - 14_make_signoff_third_pass
   * - Build repeatability, two clean clones of 08a4fd7
     - tile
     - views; equal stage digests in both clones
     - +20.2 ps
     - 0
     - +13.8 ps
     - 0
     - not run
     - not counted
     - 15_build_repeatability
   * - Top fourth pass: registered strobes, derated tile views, 30 ps routed hold margin
     - both
     - GDS at both levels; tile FAIL (slew), top FAIL (setup, slew)
     - -22.2 ps (5)
     - not read
     - +15.8 ps
     - 0
     - 0
     - 3,204 um2 (cells)
     - 16_top_fourth_pass
   * - make signoff, clean clone of 5877355: guarded routed repair, top Vt swap
     - both
     - GDS at both levels; tile FAIL (slew), top FAIL (slew, levels, record; hold open)
     - +14.6 ps
     - 0
     - -4.6 ps (1)
     - 0
     - 0
     - 3,246 um2 (cells)
     - 17_clean_build_fifth_pass
   * - make signoff, clean clone of 6114fb9: fanout-limited tile, routed slew swap
     - both
     - GDS at both levels; tile PASS (release PASS), top FAIL on one clock pin's slew
     - +15.0 ps
     - 0
     - +6.9 ps
     - 0
     - 0
     - 3,214 um2 (cells)
     - 18_clean_build_sixth_pass
   * - make signoff, run 18's clone pulled to 76c6f78: top tree without obstruction awareness, stray register moved, repeaters
     - both
     - GDS at both levels; tile PASS, top FAIL (setup, port skew, record); clock slew fixed
     - -16.5 ps (1)
     - -16.5 ps
     - +7.1 ps
     - 0
     - 0
     - 3,130 um2 (cells)
     - 19_top_clock_tree_repairs
   * - make signoff at 2c4cce2 (run 19's clone pulled forward): late leaves tapped, hold cells beside their loads
     - both
     - GDS at both levels; tile PASS, top PASS; --release PASS at both levels (release 1.0)
     - +15.3 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - 3,136 um2 (cells)
     - 20_clean_build_eighth_pass
   * - make signoff at 7146a6f (run 20's clone): tile's routed Vt swap margin 30 ps; tile views and top unchanged
     - both
     - GDS at both levels; tile PASS, top PASS; all 22 steps pass, coupling bound +5.7 ps
     - +15.3 ps (tile +30.0)
     - 0
     - +9.9 ps
     - 0
     - 0
     - 3,136 um2 (cells)
     - 21_coupling_margin_thirty
   * - make signoff at af50db9 (fresh clone, pulled forward): tile views as slew tables, tile margin 40 ps, top rebuilt
     - both
     - GDS at both levels; tile PASS, top PASS; all 22 steps pass; --release PASS at both levels (release 1.1)
     - +12.3 ps (tile +40.6)
     - 0
     - +13.0 ps
     - 0
     - 0
     - 3,133 um2 (cells)
     - 22_clean_build_slew_tables
   * - Top ECO on run 22's routed top by hand, clock wires held, hold margin 30 ps
     - top
     - ECO (no Vt swap, no sign-off)
     - -12.7 ps
     - not measured
     - +24.6 ps
     - 0
     - 0
     - 3,133 um2 (cells)
     - 23_top_eco_clock_wires_held
   * - The same, hold margin 15 ps
     - top
     - ECO (no Vt swap, no sign-off)
     - +12.4 ps
     - not measured
     - +10.0 ps
     - 0
     - 0
     - 2,919 um2 (cells)
     - 23_top_eco_clock_wires_held

   * - Clock trunk routed with every net (attempt 1)
     - top
     - route (no ECO)
     - +76.0 ps
     - 0
     - +1.5 ps
     - 0
     - 0
     - not read
     - 24_top_clock_trunk
   * - Clock trunk routed alone (attempt 4)
     - top
     - route (no ECO)
     - +77.1 ps
     - 0
     - +3.2 ps
     - 0
     - 0
     - not read
     - 24_top_clock_trunk
   * - End zones aimed 20 ps later (attempt 5)
     - top
     - route (no ECO)
     - +80.2 ps
     - 0
     - +2.6 ps
     - 0
     - 0
     - not read
     - 24_top_clock_trunk
   * - Attempt 4 with the held-clock ECO, to sign-off
     - top
     - sign-off: FAIL on routing (minimum-area patches missing)
     - +63.0 ps
     - 0
     - +10.0 ps
     - 0
     - 0 in the router, 20,441 markers at sign-off
     - not read
     - 25_top_trunk_eco_signoff
   * - Attempt 5 with the ECO that keeps the router's patches, to sign-off
     - top
     - sign-off: FAIL on the record of release 1.1's figures only
     - +59.4 ps
     - 0
     - +11.1 ps
     - 0
     - 0
     - 2,873 um2 (cells)
     - 26_top_eco_patches
   * - make signoff of 9141ee1 on an empty build folder
     - both
     - sign-off: tile PASS; top FAIL on the record only; 24 of 25 steps
     - +35.0 ps
     - 0
     - +11.2 ps
     - 0
     - 0
     - 2,858 um2 (cells)
     - 27_clean_build_trunk_eco
   * - Balance against the tiles, make signoff of 91fed03 from the placed top
     - top
     - sign-off: FAIL on the record only; stopped in the scan shift step
     - +38.7 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 2,918 um2 (cells)
     - 28_top_balance_to_tiles
   * - End zones aimed 15 ps (attempt 7), by hand at 8 threads
     - top
     - ``--release`` at commit 0bec8b2: PASS at both levels
     - +55.7 ps
     - 0
     - +15.2 ps
     - 0
     - 0
     - 2,863 um2 (cells)
     - 29_top_end_zones_aim
   * - Release 1.2: make signoff of 1fe9180 on an empty build folder
     - both
     - sign-off: PASS at both levels, 25 of 25 steps; ``--release`` PASS at both levels
     - +55.7 ps
     - 0
     - +15.2 ps
     - 0
     - 0
     - 2,863 um2 (cells)
     - 30_release_1_2
   * - ECO routes only the changed nets, margin 18 ps, by hand at 6 threads
     - top
     - sign-off of the top: PASS (29, no lock in the scratch folder)
     - +56.5 ps
     - 0
     - +17.2 ps
     - 0
     - 0
     - 2,887 um2 (cells)
     - 31_top_eco_changed_nets
   * - ECO's hold cells in their loads' placement group, by hand at 6 threads
     - top
     - sign-off of the top: PASS (29, no lock in the scratch folder)
     - +57.7 ps
     - 0
     - +16.2 ps
     - 0
     - 0
     - 2,887 um2 (cells)
     - 32_top_eco_hold_cell_groups
   * - Release 1.3: make signoff of 4d6b5d9 on an empty build folder
     - both
     - sign-off: PASS at both levels, 25 of 25 steps; ``--release`` PASS at both levels
     - +57.7 ps
     - 0
     - +16.2 ps
     - 0
     - 0
     - 2,887 um2 (cells)
     - 33_release_1_3
   * - ECO's hold loss near the margin, ECO stage alone on release 1.3's route
     - top
     - eco (digest equal to release 1.3's)
     - +57.7 ps
     - 0
     - +16.2 ps
     - 0
     - 0
     - 2,887 um2 (cells)
     - 34_top_eco_hold_loss_near_margin
   * - Trial: ECO at a routed hold margin of 10 ps, by hand on release 1.3's route
     - top
     - sign-off of the top: every design check passes, record fails (area 65 um2 below release 1.3's)
     - +72.9 ps
     - 0
     - +9.7 ps
     - 0
     - 0
     - 2,822 um2 (cells)
     - 35_top_eco_margin_ten_trial
   * - Release 1.4: make signoff of 41b13ab on an empty build folder, routed hold margin 10 ps
     - both
     - sign-off: 24 of 25 steps; the top's record check failed on the moved area; after ``--record``, ``--release`` PASS at both levels
     - +72.9 ps
     - 0
     - +9.7 ps
     - 0
     - 0
     - 2,822 um2 (cells)
     - 36_release_1_4
   * - Release 1.5 function: the patched holdoff RTL and bench, lock, design, bench, coverage and mutants
     - top (patched RTL)
     - function only: PASS (twelve runs; 99.4% lines, 99.1% branches; mutants 30 of 30 and 20 of 20)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not built
     - 37_release_1_5_function
   * - Release 1.5 ECO, trial 4: route near start cells on changed nets, reach 0.5 um
     - top (ECO)
     - detailed route stopped in its twelfth pass at 2 shorts between a held clock wire and new nets
     - not timed
     - not timed
     - not timed
     - 0
     - 2 router violations
     - not built
     - 38_release_1_5_eco_trials
   * - Release 1.5 ECO, trial 5: blocker cells under clock wires while legalizing
     - top (ECO)
     - routed, 0 router violations; sign-off stopped after electrical and slack failed
     - -609.1 ps
     - -3,087 ps
     - +1.5 ps
     - 0
     - 0 (router)
     - not measured
     - 38_release_1_5_eco_trials
   * - Release 1.5 ECO, trial 6: repair on placement parasitics, inputs behind loaded leaves left to it
     - top (ECO)
     - sign-off: 28 passed; failed frozen (a resized start cell moved) and goals (675 cells added, at most 580)
     - +13.9 ps
     - 0
     - +5.7 ps
     - 0
     - 0
     - 2,882 um2 (cells)
     - 38_release_1_5_eco_trials
   * - Release 1.4.1: release 1.4's layout rebuilt, shift constraints that leave every clock gate open
     - both
     - sign-off and ``--release`` PASS at both levels at 3249782; own steps of the two levels passed (two only at a13d7e6)
     - +72.9 ps
     - 0
     - +9.7 ps
     - 0
     - 0
     - 2,822 um2 (cells)
     - 39_release_1_4_1_shift_constraints
   * - Release 1.5 ECO built on an empty folder at 45880d0, moved start cell put back
     - top (ECO)
     - SIGNOFF OPEN: 29 passed, goals open (675 cells added, at most 580); figures recorded
     - +13.5 ps
     - 0
     - +5.6 ps
     - 0
     - 0
     - 2,882 um2 (cells)
     - 40_release_1_5_eco_rebuilt
   * - Every OpenROAD session in a fixed context (fded8ef), make signoff at make's defaults
     - tile, top, top (ECO)
     - tile and top: every stage digest of release 1.4.1, tile SIGNOFF PASS; ECO top: two builds in two contexts alike through the incremental global route and into the detailed route, stopped there, not signed off
     - not timed (ECO)
     - not timed
     - not timed
     - 0 (ECO global route)
     - not run
     - not measured
     - 41_fixed_session_context

The pictures are ``rems_trig_final.png`` (the final top of run record 36,
release 1.4, drawn from its DEF by ``flow/scripts/picture.py`` with the
tile's abstract), ``rems_trig_clock.png`` (the clock nets of run record 36's
final top, drawn by ``flow/scripts/picture_clock.py``: M6 red, M7 yellow, M4
and M5 blue, M2 and M3 green), ``rems_trig_clock_run22.png`` (the same for run 22's tree),
``rems_tile_final.png`` (the routed tile),
``rems_trig_cts.png`` (the top after its clock tree),
``rems_tile_global_route.png`` (the tile after global route) and
``rems_trig_placed.png`` (the placed top, with the layers above M4 hidden).
