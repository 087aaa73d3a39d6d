Top ECO: a trial at a routed hold margin of 10 ps
=================================================

Run record 34 measured that the ECO's route takes at most 3.0 ps of hold at
FF from the endpoints that the repair leaves within 2 ps of its 18 ps margin,
and 5.2 ps from those within 12 ps. This trial repairs to 10 ps instead, to
see what the smaller margin takes back and what hold it leaves. It changes
nothing on main: the margin there stays at 18 ps.

How it was run
--------------

In the scratch clone of run record 34 (commit f5bb3d3 with the report of
that record), with ``routed_hold_margin`` set to 10 in its copy of the
top's settings, on release 1.3's routed top (run record 33's ``route.odb``,
``route.def`` and ``route.spef``), 18:38 to 19:30 UTC: the ECO stage at 8
threads (``ROUTE_THREADS=8``), the Vt swap, the final stage,
``report_top.tcl`` at SS, TT and FF, the GDS, and ``signoff run`` on the top
at 6 jobs with the tile of run record 33. The make's own steps were not run.

.. code-block:: text

   eco before at ff: setup 258.5 ps, hold 7.4 ps
   Delayed 53 short paths at their first load, skipped 0 for setup
   Hold cells moved beside their loads, pass 1: 8, 51 put in their loads' group
   Hold cells moved beside their loads, pass 2: 0, 51 put in their loads' group
   eco repaired at ff: setup 258.5 ps, hold 10.1 ps
   eco route: 207 nets changed pins (0 clock), 114 new or changed cells, 533 nets over them
   eco route: 740 nets to route, 18835 nets held (325 clock)
   eco route: global route 0 s, detailed route 1391 s, 0 violations
   eco held wires: 325 of 325 clock nets kept their pins; 18835 nets held, 0 of them changed
   eco routed at ss: setup 72.9 ps, hold 28.8 ps
   eco routed at ff: setup 258.4 ps, hold 9.7 ps
   eco route change, hold at ff: 4280 endpoints, worst loss 20.1 ps (sym_data[23], +84.5 to +64.4 ps), 2 lose over 10 ps, 1% over 2.0 ps
   eco route change, hold at ff, repaired under 12.0 ps: 110 endpoints, worst loss 1.7 ps (u_lms_update/g_acc[2].value[1]$_SDFF_PP0_/SI, +11.4 to +9.7 ps), least kept +9.7 ps (u_lms_update/g_acc[2].value[1]$_SDFF_PP0_/SI)
   eco route change, hold at ff, repaired under 22.0 ps: 1625 endpoints, worst loss 2.4 ps (u_lms_update/g_acc[0].value[13]$_SDFF_PP0_/SI, +21.2 to +18.8 ps), least kept +9.7 ps (u_lms_update/g_acc[2].value[1]$_SDFF_PP0_/SI)

The top's sign-off, in the scratch folder where no lock is present:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 2821.8, recorded as 2887.2 (within 57.7)
   figures: ... cell_area_um2=2821.8 wire_length_um=5.6979e+05 power_mw=134.44 period_ns=0.903 setup_slack_ns=0.072872 hold_slack_ns=0.0097 ...
   SIGNOFF FAIL rems_trig (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Every check of the design passed, DRC and LVS included. The record check
failed because the cell area fell by more than its tolerance below the
figures recorded from release 1.3; a build that took this margin would
record its own figures.

From ``report_top.tcl``:

.. code-block:: text

   top final clock at ss: tile clock pins 302.9 to 307.8 ps, spread 5.0 ps
   top final port registers at ss: 1324 of 2053 top registers, from -12.0 to +14.7 ps of their mean 434.0 ps
   top final port registers at tt: 1324 of 2053 top registers, from -10.3 to +11.5 ps of their mean 337.9 ps
   top final port registers at ff: 1324 of 2053 top registers, from -9.4 to +10.4 ps of their mean 283.0 ps
   top final setup at ss: u_core_regs/level2[11]$_SDFF_PP0_/QN to g_tile[6].u_tile/cfg_level[35], slack 72.9 ps
   top final   launch clock 435.0 ps, cells 428.8 ps, wire 130.8 ps, arrival 994.5 ps
   top final   capture clock 266.0 ps, check 91.1 ps, required 1067.4 ps
   top final hold at ff: u_lms_update/g_acc[3].value[4]$_SDFF_PP0_/QN to u_lms_update/g_acc[2].value[1]$_SDFF_PP0_/SI, slack 9.7 ps
   top final   launch clock 253.2 ps, cells 31.3 ps, wire 0.1 ps, arrival 284.7 ps
   top final   capture clock 291.3 ps, check 5.1 ps, required 275.0 ps

Results
-------

=========================================  ======================  ======================
Figure                                     Release 1.3 (margin     This trial (margin
                                           18 ps, run record 33)   10 ps)
=========================================  ======================  ======================
ECO's delay cells and hold buffers         1,164 and 6             53 and 0
Nets routed again / held                   4,214 / 16,478          740 / 18,835
ECO's detailed route                       1,368 s                 1,391 s
Route's worst hold loss near the margin    3.0 ps (under 20 ps)    1.7 ps (under 12 ps)
Final top: setup SS, hold FF (sign-off)    +57.7, +16.2 ps         +72.9, +9.7 ps
Delay cells in the final top               3,184, 0.68 mW          2,067, 0.50 mW
Cell area, power (sign-off)                2,887 um2, 134.61 mW    2,822 um2, 134.44 mW
Port skew at SS, clock slew at TT          13.8 ps, 36.7 ps        14.3 ps, 36.8 ps
Top's sign-off                             PASS (30)               all design checks pass;
                                                                   record fails (area)
=========================================  ======================  ======================

At 10 ps the ECO places 53 delay cells in place of 1,164, the top's cells
take 65 um2 and 0.17 mW less, setup gains 15.2 ps, and hold at FF is +9.7
ps, above the +5 ps that the release asks. The route's loss near the
margin stayed small (1.7 ps). The detailed route of 740 nets took as long
as that of 4,214, which confirms that its time does not follow the number of
nets.

This is a trial of one build's routed top, not a release. Taking the margin
into the flow needs a clean ``make signoff`` and ``--release`` at both
levels, with the record written from that build; the README lists it.
