Clean build of the trunk and the mended ECO
============================================

This run is ``make signoff`` of commit 9141ee1 (the clock trunk of run record
24's attempt 5 and the ECO of run record 26) on an empty build folder: the
build that release 1.2 was to come from.

How it was built
----------------

``make signoff THREADS=8 ROUTE_THREADS=8`` in a fresh clone of 9141ee1 beside
the lock, started at 03:45 UTC on an empty build folder (a link to an empty
folder under ``/var/cache``), with no pull in between. Other runs shared the
machine's 15 cores (run records 26 and 28, 7 and 8 threads). The make took
13,222 s (3 h 40 min).

The tile's stage digests from ``floorplan`` to ``final`` equal run 22's, so
the tile was not changed. Its views were written again by the current
``timing_model.tcl``, which takes each input's slack from its port, and differ
from run 22's in their table values by rounding; the top's timing-driven
global placement then placed differently from ``global_place`` on
(``global_place`` 9b0d5fc7 where run 22 and run record 26 have 53b24f6e). The
top's digests: ``cts`` 4424d6ee, ``global_route`` 993dc3bd, ``route``
6a2bd663, ``eco`` a2066ccf, ``final`` ba6ac42c.

Stage times of the top at 8 threads: global placement 454 s, tree 331 s,
global route 269 s, detailed route 2,437 s, ECO 1,750 s (its detailed route
1,649 s), Vt swap 31 s, final 20 s.

ECO
---

.. code-block:: text

   eco before at ss: setup 41.0 ps, hold 23.9 ps
   eco before at ff: setup 250.7 ps, hold 2.6 ps
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 69 buffers in 49 nets.
   Delayed 926 short paths at their first load, skipped 0 for setup
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco route: 1974 nets changed pins (1 clock), 19798 nets to route, 347 clock nets held
   eco route: global route 1 s, detailed route 1649 s, 0 violations
   eco clock wires: 347 of 348 clock nets kept their pins, 0 of them changed
   eco patches: 36623 in the route's nets, 37570 after the ECO; 2402 on the held clock nets, 0 nets changed
   eco routed at ss: setup 35.0 ps, hold 30.3 ps
   eco routed at ff: setup 244.8 ps, hold 11.2 ps
   eco route change, hold at ff: 4463 endpoints, worst loss 8.2 ps (g_tile[1].u_tile/smp_data[11], +93.7 to +85.5 ps), 0 lose over 10 ps, 1% over 3.3 ps

One clock net changed its pins: the slew repair resized one cell on it, and
that net was routed again with the signal nets. The hold cells' move to their
loads moved the same 32 cells in each of its 8 passes, as in run record 26.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rems_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 2857.9, recorded as 3133.5 (within 62.7)
           fail setup_slack_ns: 0.034951, recorded as 0.012331 (within 0.0181)
           fail wire_length_um: 5.7341e+05, recorded as 5.8917e+05 (within 1.18e+04)
   SIGNOFF FAIL rems_trig (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the top passes, the lock, routing and DRC included, but the
record, which holds release 1.1's figures: the change moved three of them by
more than 2%, which is what the record check is for. The record was not
renewed from this build, since its tiles' pins miss their target (below); the
top's figures in ``runs/signoff.csv`` now come from run record 29, and a
release needs a clean build at the commit that carries them. So this run does
not make release 1.2.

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

Figures
-------

From ``report_top.tcl`` on the final database at SS, TT and FF (the make's
step ``report_top``; a run by hand on a copy of the database gave the same
lines):

.. code-block:: text

   top final clock at ss: tile clock pins 324.2 to 337.4 ps, spread 13.1 ps
   top final   tap west registers: mean -14.6 ps from the tiles' registers, from -24.6 to +1.1 ps
   top final   tap east registers: mean -24.2 ps from the tiles' registers, from -36.3 to -7.6 ps
   top final port registers at ss: 1324 of 2053 top registers, from -18.2 to +19.1 ps of their mean 451.3 ps
   top final   earliest u_pass_through/pass_out[252]$_DFF_P_/CLK, latest u_core_bridge/u_request_sync/q$_DFF_P_/CLK
   top final clock at tt: tile clock pins 255.2 to 266.9 ps, spread 11.7 ps
   top final port registers at tt: 1324 of 2053 top registers, from -16.3 to +16.9 ps of their mean 351.1 ps
   top final clock at ff: tile clock pins 215.3 to 225.8 ps, spread 10.5 ps
   top final port registers at ff: 1324 of 2053 top registers, from -15.1 to +15.9 ps of their mean 293.9 ps
   top final setup at ss: u_core_regs/cfg_ctle[17]$_SDFF_PP0_/QN to g_tile[6].u_tile/cfg_ctle[17], slack 35.0 ps
   top final   launch clock 465.5 ps, cells 426.9 ps, wire 151.2 ps, arrival 1043.7 ps
   top final   capture clock 284.5 ps, check 98.6 ps, required 1078.6 ps
   top final hold at ff: u_core_bridge/response_data[1]$_DFFE_PP_/QN to u_core_regs/pattern_low[19]$_DFF_P_/SI, slack 11.2 ps
   top final   launch clock 268.2 ps, cells 34.2 ps, wire 0.4 ps, arrival 302.9 ps
   top final   capture clock 304.5 ps, check 4.7 ps, required 291.6 ps

The tile's worst paths, from ``report_tile.tcl`` on its final database (the
make's step ``report_tile``):

.. code-block:: text

   tile final setup at ss: ffe[1].equalizer/partial_q[122]$_DFF_P_/QN to ffe[1].equalizer/y[0]$_DFF_P_/D, slack 40.6 ps
   tile final   launch clock 157.2 ps, cells 775.0 ps, wire 14.1 ps, arrival 946.3 ps
   tile final   capture clock 130.2 ps, check 30.2 ps, required 986.9 ps
   tile final hold at ff: threshold_q[16]$_DFF_P_/QN to threshold_q[15]$_DFF_P_/SI, slack 13.3 ps
   tile final   launch clock 85.7 ps, cells 32.7 ps, wire 0.2 ps, arrival 118.6 ps
   tile final   capture clock 101.6 ps, check 5.1 ps, required 105.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 22
     - This run
   * - Tiles' clock pins at SS
     - within 10 ps
     - 474.7 to 513.4 ps
     - 324.2 to 337.4 ps (13.1): missed
   * - Insertion at the tiles' pins at SS
     - at most 350 ps
     - 513.4 ps
     - 337.4 ps
   * - Port registers against their mean (own report)
     - within 20 ps at every corner
     - not read
     - -18.2 to +19.1 ps at SS, -16.3 to +16.9 at TT, -15.1 to +15.9 at FF
   * - Port skew (sign-off)
     - 45.2 ps
     - 32.0 ps
     - 18.3 ps
   * - ECO's delay cells and hold buffers
     - at most half of run 22's (2,830 and about 600)
     - 2,830 and 526
     - 926 and 2
   * - Delay cells in the final top (``power_groups.py``)
     -
     - 5,647, 1.21 mW
     - 2,613, 0.58 mW
   * - Top's clock network (``power_groups.py``)
     -
     - 540 cells, 3.68 mW
     - 346 cells, 2.58 mW
   * - Placed cells of the top, cell area (sign-off)
     - area below 3,133.5 um2
     - 22,324, 3,133.5 um2
     - 19,094, 2,857.9 um2
   * - Power, with the tiles (sign-off)
     - below 136.4 mW
     - 136.4 mW
     - 134.6 mW
   * - Setup at SS, hold at FF (sign-off)
     - +10 ps, +5 ps
     - +12.3, +13.0 ps
     - +35.0, +11.2 ps
   * - Clock slew at TT, latency (sign-off)
     - 60 ps
     - 33.1 ps, 0.624 ns
     - 37.8 ps, 0.422 ns
   * - Static drop, wire (sign-off)
     - 2%
     - 1.576%, 589,169 um
     - 1.346%, 573,406 um

The tiles' pins spread 13.1 ps, over the 10 ps target, where run record 26's
top of the same flow spread 5.8 ps. At the tree stage they lay within 2.7 ps
(367.8 to 370.5 ps at SS), after the balance had put a delay buffer in front
of every tile clock buffer; those buffers and their nets are the part of the
tiles' clock path that differs from tile to tile, and the global router took
the rule off some of their nets (``GRT-0273 Disabled NDR (to reduce
congestion) for net: tile_clock_delay_net19075`` and others). Run record 28
delays no tile.
