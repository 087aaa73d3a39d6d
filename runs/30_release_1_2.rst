Release 1.2: clean build of the trunk and the balanced end zones
================================================================

This run is ``make signoff`` of commit 1fe9180 on an empty build folder, the
build that release 1.2 comes from. The design and flow are those of commit
0bec8b2 (the clock trunk, the balance against the tiles' registers, the end
zones aimed 15 ps after them and the ECO that keeps the clock wires and the
router's patches). Commit 1fe9180 changes only documents.

How it was built
----------------

``make signoff THREADS=8 ROUTE_THREADS=8`` in a fresh clone of 1fe9180 beside
the lock, started at 09:12 UTC on an empty build folder (a link to a new, empty
folder under ``/var/cache``), with no pull in between. Trials of the ECO on
run record 29's routed top shared the machine's 15 cores at 4 to 6 threads. The make took
11,301 s (3 h 8 min), and all 25 of its steps passed.

Every stage digest of both levels equals run record 29's: the tile's from
``floorplan`` to ``final`` (those of run 22 and run record 27), and the top's
``global_place`` 9b0d5fc7, ``placed`` 48d5ae6c, ``cts`` 755fa565,
``global_route`` 5433e693, ``route`` 3088bdfe, ``eco`` 2ec89bd2 and ``final``
1c4d5f1a. The build repeats the hand-made build of run record 29 exactly.

Stage times of the top at 8 threads: global placement 197 s, tree 155 s,
global route 279 s, detailed route 1,803 s (4,879 violations after the first
pass, none at the end), ECO 1,464 s, Vt swap 32 s, final 13 s.

.. code-block:: text

   Clock tap west: 1 buffers in front of its local tree, +7.8 ps from the tiles' registers
   Clock tap east: 1 buffers in front of its local tree, +7.2 ps from the tiles' registers
   Clock balance: 4 clock buffers inserted, 0 early groups left for slack
   eco before at ff: setup 258.5 ps, hold 7.4 ps
   Delayed 754 short paths at their first load, skipped 0 for setup
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco route: 1612 nets changed pins (0 clock), 19954 nets to route, 325 clock nets held
   eco route: global route 0 s, detailed route 1357 s, 0 violations
   eco clock wires: 325 of 325 clock nets kept their pins, 0 of them changed
   eco patches: 36606 in the route's nets, 37292 after the ECO; 2350 on the held clock nets, 0 nets changed

Sign-off
--------

The make's own sign-off steps:

.. code-block:: text

   SIGNOFF PASS rems_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rems_trig: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=2863 wire_length_um=5.7384e+05 power_mw=134.55 period_ns=0.903 setup_slack_ns=0.055675 hold_slack_ns=0.015243 ...

Then, on the same build folder, each level with its own output folder:
``signoff run signoff/rems_tile.toml --release --out
build/signoff/release_tile`` and ``signoff run signoff/rems_trig.toml -D
tile_views=build/rems_tile/views --release --out build/signoff/release_top``:

.. code-block:: text

   signoff 1.6d: rems_tile (block, asap7); logs in .../signoff/release_tile
   PASS  lock         3 of 3 items passed, 0 s
   PASS  routing      6 of 6 items passed, 419 s
   PASS  drc          3 of 3 items passed, 1023 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rems_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff 1.6d: rems_trig (block, asap7); logs in .../signoff/release_top
   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 517 s
   PASS  routing      6 of 6 items passed, 832 s
   PASS  drc          3 of 3 items passed, 2254 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rems_trig: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compares the build's figures with ``runs/signoff.csv``,
whose top rows come from run record 29 and whose tile rows from run 22, and
every figure is within its tolerance.

The own steps:

.. code-block:: text

   signoff: step                 verdict
   signoff: tile_gds             pass
   signoff: tile_views           pass
   signoff: top_gds              pass
   signoff: signoff_tile         pass
   signoff: signoff_top          pass
   signoff: scan_shift_tile      pass
   signoff: scan_shift_top       pass
   signoff: four_state           pass
   signoff: flat_timing          pass
   signoff: coupling_bound       pass
   signoff: design_figures       pass
   signoff: floorplan_tile       pass
   signoff: floorplan_top        pass
   signoff: flat_timing_fault    pass
   signoff: coupling_bound_fault pass
   signoff: design_figures_fault pass
   signoff: four_state_fault     pass
   signoff: scan_shift_tile_fault pass
   signoff: strobe_report        pass
   signoff: strobe_report_fault  pass
   signoff: handoff              pass
   signoff: handoff_fault        pass
   signoff: report_tile          pass
   signoff: report_top           pass
   signoff: eco_patch_fault      pass
   signoff: every step passed or is open, logs in build/signoff/steps

Flat timing of both netlists gave setup +40.6 ps at SS and hold +13.3 ps at
FF (both inside a tile), the coupling bound left +21.3 ps of setup inside the
tile at SS, the top's scan shift passed through all sixteen chains, and the
hand-off views gave the databases' setup (+55.68 ps at SS) and hold (+15.17 ps
at FF) of the top's functional mode.

Worst paths
-----------

From ``report_top.tcl`` on the final top at SS, TT and FF (the make's step
``report_top``):

.. code-block:: text

   top final clock at ss: tile clock pins 300.2 to 306.0 ps, spread 5.8 ps
   top final port registers at ss: 1324 of 2053 top registers, from -14.0 to +14.4 ps of their mean 433.0 ps
   top final clock at tt: tile clock pins 238.5 to 243.3 ps, spread 4.8 ps
   top final port registers at tt: 1324 of 2053 top registers, from -11.8 to +12.6 ps of their mean 337.0 ps
   top final clock at ff: tile clock pins 203.0 to 206.9 ps, spread 3.9 ps
   top final port registers at ff: 1324 of 2053 top registers, from -10.6 to +11.8 ps of their mean 282.2 ps
   top final setup at ss: u_core_regs/level2[11]$_SDFF_PP0_/QN to g_tile[6].u_tile/cfg_level[35], slack 55.7 ps
   top final   launch clock 437.6 ps, cells 439.7 ps, wire 132.0 ps, arrival 1009.3 ps
   top final   capture clock 263.6 ps, check 91.1 ps, required 1065.0 ps
   top final hold at ff: smp_data[3] to u_input_stage/tile_smp[27]$_DFF_P_/D, slack 15.2 ps
   top final   launch clock 245.6 ps, cells 59.6 ps, wire 1.6 ps, arrival 306.7 ps
   top final   capture clock 278.6 ps, check 4.9 ps, required 291.6 ps

From ``report_tile.tcl`` on the tile's final database (step ``report_tile``):

.. code-block:: text

   tile final setup at ss: ffe[1].equalizer/partial_q[122]$_DFF_P_/QN to ffe[1].equalizer/y[0]$_DFF_P_/D, slack 40.6 ps
   tile final   launch clock 157.2 ps, cells 775.0 ps, wire 14.1 ps, arrival 946.3 ps
   tile final   capture clock 130.2 ps, check 30.2 ps, required 986.9 ps
   tile final hold at ff: threshold_q[16]$_DFF_P_/QN to threshold_q[15]$_DFF_P_/SI, slack 13.3 ps
   tile final   launch clock 85.7 ps, cells 32.7 ps, wire 0.2 ps, arrival 118.6 ps
   tile final   capture clock 101.6 ps, check 5.1 ps, required 105.2 ps

The top's setup path ends at a tile's input, whose check comes from the
tile's view (91.1 ps). The hold path starts at an input port, whose delay
counts from the mean of the top's registers.

Figures
-------

The power groups are from ``power_groups.py`` on this build's
``power/instances.tsv`` and final DEF:

.. code-block:: text

   power clock network       323 cells     2.51 mW
   power hold cells         2771 cells     0.60 mW
   power tiles                12 cells     0.00 mW
   power other top cells  108078 cells    19.41 mW
   power total            111184 cells    22.52 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 22 (release 1.1)
     - This run (release 1.2)
   * - Tiles' clock pins at SS
     - within 10 ps
     - 474.7 to 513.4 ps
     - 300.2 to 306.0 ps (5.8)
   * - Insertion at the tiles' pins at SS
     - at most 350 ps
     - 513.4 ps
     - 306.0 ps
   * - Port registers against their mean (own report)
     - within 20 ps at every corner
     - not read
     - 14.4 ps SS, 12.6 TT, 11.8 FF
   * - Port skew (sign-off, SS)
     - 45.2 ps
     - 32.0 ps
     - 13.5 ps
   * - ECO's delay cells and hold buffers
     - at most half of run 22's (2,830 and about 600)
     - 2,830 and 526
     - 754 and 3
   * - Delay cells in the final top (``power_groups.py``)
     -
     - 5,647, 1.21 mW
     - 2,771, 0.60 mW
   * - Top's clock network (``power_groups.py``)
     -
     - 540 cells, 3.68 mW
     - 323 cells, 2.51 mW
   * - Cell area of the top (sign-off)
     - below 3,133.5 um2
     - 3,133.5 um2
     - 2,863 um2
   * - Power, with the tiles (sign-off)
     - below 136.4 mW
     - 136.4 mW
     - 134.55 mW
   * - Setup at SS, hold at FF, top (sign-off)
     - +10 ps, +5 ps
     - +12.3, +13.0 ps
     - +55.7, +15.2 ps
   * - Setup at SS, hold at FF, tile (sign-off)
     - +10 ps, +5 ps
     - +40.6, +13.3 ps
     - +40.6, +13.3 ps
   * - Clock slew at TT, latency at SS (sign-off)
     - 60 ps
     - 33.1 ps, 0.624 ns
     - 36.2 ps, 0.404 ns
   * - Static drop, wire (sign-off)
     - 2%
     - 1.576%, 589,169 um
     - 1.346%, 573,840 um

Release 1.2 leaves open what the README lists. The ECO of this release still
routes every signal net again in detail, and its hold cells' move to their
loads put the same 33 or 34 cells back in each of its 8 passes.
