Release 1.3: clean build of the ECO that routes only the changed nets
=====================================================================

This run is ``make signoff`` of commit 4d6b5d9 on an empty build folder, the
build that release 1.3 comes from. Against release 1.2 (run record 30) the
design is unchanged and the flow differs only in the top's routed ECO: it
routes again only the nets whose pins changed and the nets over new or
changed cells, holds the wires and patches of every other net, repairs hold to
18 ps in place of 16 ps (run record 31), and puts each new hold cell in its
loads' placement group before moving it to them (run record 32). The later
commit that carries this record changes only documents and the recorded
figures in ``runs/signoff.csv``.

How it was built
----------------

``make signoff THREADS=8 ROUTE_THREADS=8`` in a fresh clone of 4d6b5d9 beside
the lock, started at 14:49 UTC on an empty build folder (a link to a new,
empty folder under ``/var/cache``), with no pull in between. No other flow or
sign-off run shared the machine's 15 cores until the make's tile sign-off step
had passed; the two ``signoff run --release`` runs below then shared them with
the make's last steps. The make ended at 17:49 UTC after 10,797 s (3 h 0 min), and all 25 of
its steps passed.

Every stage digest of the tile, from ``floorplan`` to ``final``, equals run
record 30's, and so do the top's up to the route: ``global_place`` 9b0d5fc7,
``placed`` 48d5ae6c, ``cts`` 755fa565, ``global_route`` 5433e693 and
``route`` 3088bdfe. The top's ``eco`` (1de0843b) and ``final`` (11701b03)
differ from release 1.2's, as the new ECO must, and equal those of run record
32, which ran the same ECO by hand at 6 threads on the same routed top.

Stage times of the top at 8 threads: global placement 190 s, tree 152 s,
global route 260 s, detailed route 1,692 s, ECO 1,458 s (release 1.2:
1,464 s), Vt swap 28 s, final 12 s.

The ECO
-------

From the make's ``eco_top.tcl`` log:

.. code-block:: text

   eco before at ss: setup 74.6 ps, hold 26.6 ps
   eco before at ff: setup 258.5 ps, hold 7.4 ps
   Delayed 1164 short paths at their first load, skipped 0 for setup
   [INFO RSZ-0032] Inserted 6 hold buffers.
   Hold cells moved beside their loads, pass 1: 42, 1127 put in their loads' group
   Hold cells moved beside their loads, pass 2: 0, 1127 put in their loads' group
   eco route: 2433 nets changed pins (0 clock), 1231 new or changed cells, 1781 nets over them
   eco route: 4214 nets to route, 16478 nets held (325 clock)
   eco route: global route 1 s, detailed route 1368 s, 0 violations
   eco held wires: 325 of 325 clock nets kept their pins; 16478 nets held, 0 of them changed
   eco patches: 36606 in the route's nets, 37530 after the ECO; 31617 on the held nets, 0 nets changed
   eco routed at ss: setup 57.7 ps, hold 40.6 ps
   eco routed at ff: setup 259.2 ps, hold 16.2 ps
   eco route change, setup at ss: 10 endpoints, worst loss 21.9 ps (g_tile[5].u_tile/cfg_level[35], +79.6 to +57.7 ps), 2 lose over 10 ps, 1% over 21.9 ps
   eco route change, hold at ss: 3623 endpoints, worst loss 10.0 ps (u_pass_through/west_stage[159]$_DFF_P_/SI, +68.6 to +58.7 ps), 0 lose over 10 ps, 1% over 2.1 ps
   eco route change, hold at ff: 4292 endpoints, worst loss 18.3 ps (sym_data[23], +84.5 to +66.3 ps), 1 lose over 10 ps, 1% over 1.5 ps

The router's violations after each pass were 1,809, 227, 148, 10, 2, 2 and
0. Every clock net kept its pins and its wires, and no held net's wires or
patches changed. The detailed route took 1,368 s, as long as release 1.2's
route of every signal net (1,357 s): the router's first two passes work
through the whole die whatever the number of nets to route (about 11 minutes
each at 6 threads in run record 32).

The worst hold loss of the route, 18.3 ps at the output ``sym_data[23]``, is
0.3 ps over the routed hold margin of 18 ps, as in run record 32; that
endpoint kept 66.3 ps, and no other endpoint lost 10 ps.

Sign-off
--------

The make's own sign-off steps:

.. code-block:: text

   SIGNOFF PASS rems_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rems_trig: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=2887.2 wire_length_um=5.7394e+05 power_mw=134.61 period_ns=0.903 setup_slack_ns=0.057703 hold_slack_ns=0.016194 ...

Then, on the same build folder, each level with its own output folder:
``signoff run signoff/rems_tile.toml --release -j 4 --out
build/signoff/release_tile`` (16:39 to 16:54 UTC) and ``signoff run
signoff/rems_trig.toml -D tile_views=build/rems_tile/views --release -j 5
--out build/signoff/release_top`` (17:00 to 17:31 UTC):

.. code-block:: text

   signoff 1.6d: rems_tile (block, asap7); logs in .../signoff/release_tile
   PASS  lock         3 of 3 items passed, 0 s
   PASS  routing      6 of 6 items passed, 186 s
   PASS  drc          3 of 3 items passed, 875 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rems_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff 1.6d: rems_trig (block, asap7); logs in .../signoff/release_top
   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 416 s
   PASS  routing      6 of 6 items passed, 424 s
   PASS  drc          3 of 3 items passed, 1866 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rems_trig: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared the build's figures with ``runs/signoff.csv`` as
committed at 4d6b5d9 (top rows from run record 29, tile rows from run 22),
and every figure was within its tolerance. Afterwards the top's rows were
written from this build by ``signoff run signoff/rems_trig.toml -D
tile_views=build/rems_tile/views --record --only
size,placement,routing,power,slack,constrained,exceptions --out
build/signoff/record_top``, which changed cell area, wire length, power,
setup and hold; the commit that carries this record holds that file.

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
FF (both inside a tile; the top's own worst hold +16.2 ps), the coupling bound
left +21.3 ps of setup inside the tile at SS, the top's scan shift passed
through all sixteen chains (15,737 flip-flops), and the hand-off views gave
the databases' setup (+57.70 ps at SS) and hold (+16.19 ps at FF) of the
top's functional mode.

Worst paths
-----------

From ``report_top.tcl`` on the final top at SS, TT and FF (the make's step
``report_top``):

.. code-block:: text

   top final clock at ss: tile clock pins 302.8 to 307.7 ps, spread 4.9 ps
   top final port registers at ss: 1324 of 2053 top registers, from -12.8 to +14.2 ps of their mean 434.6 ps
   top final clock at tt: tile clock pins 240.7 to 244.7 ps, spread 4.0 ps
   top final port registers at tt: 1324 of 2053 top registers, from -10.9 to +11.2 ps of their mean 338.3 ps
   top final clock at ff: tile clock pins 204.8 to 208.1 ps, spread 3.3 ps
   top final port registers at ff: 1324 of 2053 top registers, from -9.8 to +10.5 ps of their mean 283.4 ps
   top final setup at ss: u_core_regs/level2[11]$_SDFF_PP0_/QN to g_tile[6].u_tile/cfg_level[35], slack 57.7 ps
   top final   launch clock 438.3 ps, cells 439.8 ps, wire 131.6 ps, arrival 1009.7 ps
   top final   capture clock 266.0 ps, check 91.1 ps, required 1067.4 ps
   top final hold at ff: u_lms_update/g_acc[5].value[8]$_SDFF_PP0_/QN to u_lms_update/g_acc[0].value[4]$_SDFF_PP0_/SI, slack 16.2 ps
   top final   launch clock 252.0 ps, cells 45.8 ps, wire 0.4 ps, arrival 298.1 ps
   top final   capture clock 296.7 ps, check 4.9 ps, required 281.9 ps

From ``report_tile.tcl`` on the tile's final database (step ``report_tile``),
the same as release 1.2's:

.. code-block:: text

   tile final setup at ss: ffe[1].equalizer/partial_q[122]$_DFF_P_/QN to ffe[1].equalizer/y[0]$_DFF_P_/D, slack 40.6 ps
   tile final   launch clock 157.2 ps, cells 775.0 ps, wire 14.1 ps, arrival 946.3 ps
   tile final   capture clock 130.2 ps, check 30.2 ps, required 986.9 ps
   tile final hold at ff: threshold_q[16]$_DFF_P_/QN to threshold_q[15]$_DFF_P_/SI, slack 13.3 ps
   tile final   launch clock 85.7 ps, cells 32.7 ps, wire 0.2 ps, arrival 118.6 ps
   tile final   capture clock 101.6 ps, check 5.1 ps, required 105.2 ps

The top's setup path ends at a tile's input, whose check comes from the
tile's view (91.1 ps). The top's hold path is a scan input in the LMS's
accumulators, whose capture clock arrives 44.7 ps after the launch clock.

Figures
-------

The power groups are from ``power_groups.py`` on this build's
``power/instances.tsv`` and final DEF:

.. code-block:: text

   power clock network       323 cells     2.51 mW
   power hold cells         3184 cells     0.68 mW
   power tiles                12 cells     0.00 mW
   power other top cells  108179 cells    19.39 mW
   power total            111698 cells    22.58 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 22 (release 1.1)
     - Run record 30 (release 1.2)
     - This run (release 1.3)
   * - Tiles' clock pins at SS
     - within 10 ps
     - 474.7 to 513.4 ps
     - 300.2 to 306.0 ps (5.8)
     - 302.8 to 307.7 ps (4.9)
   * - Insertion at the tiles' pins at SS
     - at most 350 ps
     - 513.4 ps
     - 306.0 ps
     - 307.7 ps
   * - Port registers against their mean (own report)
     - within 20 ps at every corner
     - not read
     - 14.4 ps SS, 12.6 TT, 11.8 FF
     - 14.2 ps SS, 11.2 TT, 10.5 FF
   * - Port skew (sign-off, SS)
     - 45.2 ps
     - 32.0 ps
     - 13.5 ps
     - 13.8 ps
   * - ECO's delay cells and hold buffers
     - at most half of run 22's (2,830 and about 600)
     - 2,830 and 526
     - 754 and 3
     - 1,164 and 6
   * - Nets routed again by the ECO / held
     -
     - every net
     - every signal net / 325 clock nets
     - 4,214 / 16,478
   * - Delay cells in the final top (``power_groups.py``)
     -
     - 5,647, 1.21 mW
     - 2,771, 0.60 mW
     - 3,184, 0.68 mW
   * - Top's clock network (``power_groups.py``)
     -
     - 540 cells, 3.68 mW
     - 323 cells, 2.51 mW
     - 323 cells, 2.51 mW
   * - Cell area of the top (sign-off)
     - below 3,133.5 um2
     - 3,133.5 um2
     - 2,863 um2
     - 2,887 um2
   * - Power, with the tiles (sign-off)
     - below 136.4 mW
     - 136.4 mW
     - 134.55 mW
     - 134.61 mW
   * - Setup at SS, hold at FF, top (sign-off)
     - +10 ps, +5 ps
     - +12.3, +13.0 ps
     - +55.7, +15.2 ps
     - +57.7, +16.2 ps
   * - Setup at SS, hold at FF, tile (sign-off)
     - +10 ps, +5 ps
     - +40.6, +13.3 ps
     - +40.6, +13.3 ps
     - +40.6, +13.3 ps
   * - Clock slew at TT, latency at SS (sign-off)
     - 60 ps
     - 33.1 ps, 0.624 ns
     - 36.2 ps, 0.404 ns
     - 36.7 ps, 0.406 ns
   * - Static drop, wire (sign-off)
     - 2%
     - 1.576%, 589,169 um
     - 1.346%, 573,840 um
     - 1.346%, 573,937 um

Against release 1.2 the ECO places 410 more delay cells, since its routed hold
margin is 18 ps in place of 16 ps (run record 31 placed the same 1,164 before
the hold cells joined their loads' groups). They cost 24 um2 and 0.06 mW;
setup at sign-off is 2.0 ps better and hold 1.0 ps. Every target of the release is
met; the ECO's delay cells and hold buffers (1,170) are a third of run 22's
(about 3,430).

The pictures ``rems_trig_final.png`` and ``rems_trig_clock.png`` are drawn
from this build's final DEF with ``picture.py`` and ``picture_clock.py``.

What stays open: the ECO's detailed route is not faster than the full route
it replaced, and its worst hold loss exceeds the margin by 0.3 ps at an
endpoint with 66.3 ps to spare (README, Open items).
