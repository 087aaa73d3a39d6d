Release 1.4: clean build at a routed hold margin of 10 ps
=========================================================

This run is ``make signoff`` of commit 41b13ab on an empty build folder, on a
new machine that held no earlier build, and the build that release 1.4 comes
from. Against release 1.3 the design is unchanged and the flow
differs only in the top's routed ECO: it repairs hold to 10 ps in place of 18
ps, from the route's losses measured near the margin (run records 34 and 35),
and it marks every clock net's driver do-not-touch during its repair, so that
the slew repair cannot resize one and send its net back to the router.

How it was built
----------------

``make signoff THREADS=8 ROUTE_THREADS=8`` in a fresh clone of 41b13ab beside
the lock, started at 20:03 UTC on an empty build folder (a link to a new,
empty folder under ``/var/cache``), with no pull in between. A CI check of
main (8 threads) ran beside it for its first 12 minutes, during the tile's
synthesis and placement; nothing else ran until the make's top sign-off step
had ended, and the record run and the two ``--release`` runs below then shared them with the
make's last steps. The make ended at 23:11 UTC after 11,274 s (3 h 8 min).
24 of its 25 steps passed; the top's sign-off step failed on the record check
alone, as run record 35 had foreseen (below).

Every stage digest of the tile, from ``floorplan`` to ``final``, equals
release 1.3's (``route`` eba2d5d2, ``final`` e12a98bd), and so do the top's up
to the route: ``global_place`` 9b0d5fc7, ``placed`` 48d5ae6c, ``cts``
755fa565, ``global_route`` 5433e693 and ``route`` 3088bdfe. The build repeats
on the new machine. The top's ``eco`` is 6f6dcdd7 and ``final`` 2319ed58; the
Vt swap changed nothing (its digest is the ECO's).

Stage times of the top at 8 threads: global placement 172 s, tree 131 s,
global route 221 s, detailed route 1,651 s, ECO 1,566 s (release 1.3:
1,458 s), Vt swap 20 s, final 9 s.

The ECO
-------

From the make's ``eco_top.tcl`` log:

.. code-block:: text

   eco before at ss: setup 74.6 ps, hold 26.6 ps
   eco before at ff: setup 258.5 ps, hold 7.4 ps
   Clock drivers kept from the repair: 323
   Delayed 53 short paths at their first load, skipped 0 for setup
   Hold cells moved beside their loads, pass 1: 8, 51 put in their loads' group
   Hold cells moved beside their loads, pass 2: 0, 51 put in their loads' group
   eco repaired at ff: setup 258.5 ps, hold 10.1 ps
   eco route: 207 nets changed pins (0 clock), 114 new or changed cells, 533 nets over them
   eco route: 740 nets to route, 18835 nets held (325 clock)
   eco route: global route 0 s, detailed route 1503 s, 0 violations
   eco held wires: 325 of 325 clock nets kept their pins; 18835 nets held, 0 of them changed
   eco patches: 36606 in the route's nets, 36758 after the ECO; 35149 on the held nets, 0 nets changed
   eco routed at ss: setup 72.9 ps, hold 28.8 ps
   eco routed at ff: setup 258.4 ps, hold 9.7 ps
   eco route change, hold at ff: 4280 endpoints, worst loss 20.1 ps (sym_data[23], +84.5 to +64.4 ps), 2 lose over 10 ps, 1% over 2.0 ps
   eco route change, hold at ff, repaired under 12.0 ps: 110 endpoints, worst loss 1.7 ps (u_lms_update/g_acc[2].value[1]$_SDFF_PP0_/SI, +11.4 to +9.7 ps), least kept +9.7 ps (u_lms_update/g_acc[2].value[1]$_SDFF_PP0_/SI)
   eco route change, hold at ff, repaired under 22.0 ps: 1625 endpoints, worst loss 2.4 ps (u_lms_update/g_acc[0].value[13]$_SDFF_PP0_/SI, +21.2 to +18.8 ps), least kept +9.7 ps (u_lms_update/g_acc[2].value[1]$_SDFF_PP0_/SI)

Apart from the route's time, every line of the repair and the route equals
run record 35's, which ran the same margin by hand on release 1.3's routed top without the do-not-touch mark:
no clock driver had been resized there either, so the mark changed nothing on
this top. The detailed route of 740 nets took 1,503 s (1,391 s in run record
35, 1,368 s for release 1.3's 4,214 nets). Its first two passes took 9 min 27 s
and 9 min 16 s, 66 and 68 CPU minutes, over the whole die; the later passes
took under a minute each.

Sign-off
--------

The make's own sign-off steps:

.. code-block:: text

   SIGNOFF PASS rems_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 2821.8, recorded as 2887.2 (within 57.7)
   figures: ... cell_area_um2=2821.8 wire_length_um=5.6979e+05 power_mw=134.44 period_ns=0.903 setup_slack_ns=0.072872 hold_slack_ns=0.0097 ...
   SIGNOFF FAIL rems_trig (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passed at both levels, lock, routing, DRC and LVS
included. The record check compared the top's figures with
``runs/signoff.csv`` as committed at 41b13ab, which held release 1.3's, and
the cell area lay 65.4 um2 below it, outside the tolerance of 57.7 um2.

The top's rows were then written from this build by ``signoff run
signoff/rems_trig.toml -D tile_views=build/rems_tile/views --record --only
size,placement,routing,power,slack,constrained,exceptions --out
build/signoff/record_top`` (22:19 to 22:23 UTC), which changed cell area,
wire length, power, setup and hold and left the tile's rows as they were.
Commit 39c5b4e holds that file; between 41b13ab and 39c5b4e only the README
and ``runs/signoff.csv`` changed.

In a fresh clone of 39c5b4e beside the lock, with its build folder linked to
this build's, each level with its own output folder: ``signoff run
signoff/rems_tile.toml --release -j 3 --out build/signoff/release_tile``
(22:29 to 22:48 UTC) and ``signoff run signoff/rems_trig.toml -D
tile_views=build/rems_tile/views --release -j 4 --out
build/signoff/release_top`` (22:29 to 23:14 UTC):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  routing      6 of 6 items passed, 121 s
   PASS  drc          3 of 3 items passed, 1092 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rems_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 718 s
   PASS  routing      6 of 6 items passed, 741 s
   PASS  drc          3 of 3 items passed, 2675 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rems_trig: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own steps:

.. code-block:: text

   signoff: step                 verdict
   signoff: tile_gds             pass
   signoff: tile_views           pass
   signoff: top_gds              pass
   signoff: signoff_tile         pass
   signoff: signoff_top          FAIL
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
   signoff: FAIL, 1 of 25 steps failed, logs in build/signoff/steps

Flat timing of both netlists gave setup +40.6 ps at SS (inside a tile) and
hold +9.7 ps at FF (inside the top, the path below); the coupling bound left
+21.3 ps of setup inside the tile at SS; the top's scan shift passed through
all sixteen chains (15,737 flip-flops); and the hand-off views gave the
databases' setup (+72.87 ps at SS) and hold (+9.70 ps at FF) of the top's
functional mode.

Worst paths
-----------

From ``report_top.tcl`` on the final top at SS, TT and FF (the make's step
``report_top``):

.. code-block:: text

   top final clock at ss: tile clock pins 302.9 to 307.8 ps, spread 5.0 ps
   top final port registers at ss: 1324 of 2053 top registers, from -12.0 to +14.7 ps of their mean 434.0 ps
   top final clock at tt: tile clock pins 240.8 to 244.9 ps, spread 4.1 ps
   top final port registers at tt: 1324 of 2053 top registers, from -10.3 to +11.5 ps of their mean 337.9 ps
   top final clock at ff: tile clock pins 204.8 to 208.2 ps, spread 3.4 ps
   top final port registers at ff: 1324 of 2053 top registers, from -9.4 to +10.4 ps of their mean 283.0 ps
   top final setup at ss: u_core_regs/level2[11]$_SDFF_PP0_/QN to g_tile[6].u_tile/cfg_level[35], slack 72.9 ps
   top final   launch clock 435.0 ps, cells 428.8 ps, wire 130.8 ps, arrival 994.5 ps
   top final   capture clock 266.0 ps, check 91.1 ps, required 1067.4 ps
   top final hold at ff: u_lms_update/g_acc[3].value[4]$_SDFF_PP0_/QN to u_lms_update/g_acc[2].value[1]$_SDFF_PP0_/SI, slack 9.7 ps
   top final   launch clock 253.2 ps, cells 31.3 ps, wire 0.1 ps, arrival 284.7 ps
   top final   capture clock 291.3 ps, check 5.1 ps, required 275.0 ps

From ``report_tile.tcl`` on the tile's final database (step ``report_tile``),
the same as release 1.3's:

.. code-block:: text

   tile final setup at ss: ffe[1].equalizer/partial_q[122]$_DFF_P_/QN to ffe[1].equalizer/y[0]$_DFF_P_/D, slack 40.6 ps
   tile final   launch clock 157.2 ps, cells 775.0 ps, wire 14.1 ps, arrival 946.3 ps
   tile final   capture clock 130.2 ps, check 30.2 ps, required 986.9 ps
   tile final hold at ff: threshold_q[16]$_DFF_P_/QN to threshold_q[15]$_DFF_P_/SI, slack 13.3 ps
   tile final   launch clock 85.7 ps, cells 32.7 ps, wire 0.2 ps, arrival 118.6 ps
   tile final   capture clock 101.6 ps, check 5.1 ps, required 105.2 ps

The top's setup path ends at a tile's input, whose check comes from the
tile's view (91.1 ps); it is release 1.3's path, 15.2 ps better: 3.3 ps in
the launch clock, 11.0 ps in the cells and 0.8 ps in the wire. The top's hold path is a scan input in the LMS's
accumulators, whose capture clock arrives 38.1 ps after the launch clock; the
repair left it at +11.4 ps and the route took 1.7 ps.

Figures
-------

The power groups are from ``power_groups.py`` on this build's
``power/instances.tsv`` and final DEF:

.. code-block:: text

   power clock network       323 cells     2.51 mW
   power hold cells         2067 cells     0.50 mW
   power tiles                12 cells     0.00 mW
   power other top cells  107785 cells    19.40 mW
   power total            110187 cells    22.41 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 22 (release 1.1)
     - Run record 33 (release 1.3)
     - This run (release 1.4)
   * - Tiles' clock pins at SS
     - within 10 ps
     - 474.7 to 513.4 ps
     - 302.8 to 307.7 ps (4.9)
     - 302.9 to 307.8 ps (5.0)
   * - Insertion at the tiles' pins at SS
     - at most 350 ps
     - 513.4 ps
     - 307.7 ps
     - 307.8 ps
   * - Port registers against their mean (own report)
     - within 20 ps at every corner
     - not read
     - 14.2 ps SS, 11.2 TT, 10.5 FF
     - 14.7 ps SS, 11.5 TT, 10.4 FF
   * - Port skew (sign-off, SS)
     - 45.2 ps
     - 32.0 ps
     - 13.8 ps
     - 14.3 ps
   * - ECO's delay cells and hold buffers
     - at most half of run 22's (2,830 and about 600)
     - 2,830 and 526
     - 1,164 and 6
     - 53 and 0
   * - Nets routed again by the ECO / held
     -
     - every net
     - 4,214 / 16,478
     - 740 / 18,835
   * - Delay cells in the final top (``power_groups.py``)
     -
     - 5,647, 1.21 mW
     - 3,184, 0.68 mW
     - 2,067, 0.50 mW
   * - Top's clock network (``power_groups.py``)
     -
     - 540 cells, 3.68 mW
     - 323 cells, 2.51 mW
     - 323 cells, 2.51 mW
   * - Cell area of the top (sign-off)
     - below 3,133.5 um2
     - 3,133.5 um2
     - 2,887 um2
     - 2,822 um2
   * - Power, with the tiles (sign-off)
     - below 136.4 mW
     - 136.4 mW
     - 134.61 mW
     - 134.44 mW
   * - Setup at SS, hold at FF, top (sign-off)
     - +10 ps, +5 ps
     - +12.3, +13.0 ps
     - +57.7, +16.2 ps
     - +72.9, +9.7 ps
   * - Setup at SS, hold at FF, tile (sign-off)
     - +10 ps, +5 ps
     - +40.6, +13.3 ps
     - +40.6, +13.3 ps
     - +40.6, +13.3 ps
   * - Clock slew at TT, latency at SS (sign-off)
     - 60 ps
     - 33.1 ps, 0.624 ns
     - 36.7 ps, 0.406 ns
     - 36.8 ps, 0.405 ns
   * - Static drop (VDD, VSS), wire (sign-off)
     - 2%
     - 1.576%, 589,169 um
     - 1.346%, 573,937 um
     - 1.346% and 1.246%, 569,793 um

Against release 1.3 the ECO places 53 delay cells in place of 1,164 and no
hold buffer in place of 6, and routes 740 nets in place of 4,214. The top's
cells take 65 um2 and 0.17 mW less, setup at SS is 15.2 ps better and hold at
FF 6.5 ps smaller, +9.7 ps against the +5 ps that a release keeps. Every
target of the issue is met; the ECO's new cells are under 2% of run 22's
(about 3,430).

The pictures ``rems_trig_final.png`` and ``rems_trig_clock.png`` are drawn
from this build's final DEF with ``picture.py`` and ``picture_clock.py``.

What stays open: the ECO's detailed route takes as long for 740 nets as for
4,214, since its first two passes cover the whole die (README, Open items).
