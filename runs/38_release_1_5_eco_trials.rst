Release 1.5: trials of the holdoff ECO on release 1.4's final top
==================================================================

These trials build the functional ECO of the Rems-TRIG specification, section
Functional ECO (release 1.5), on release 1.4's final top, and judge it with
``signoff run signoff/rems_trig_eco.toml``. None of them is the release
build. Trials 1 to 3 ran in the previous session on a build of release 1.4
that the machine's replacement lost; trials 4 to 6 ran in this session on a
new clean build of release 1.4 (below). Times are UTC on 27 December.

The start
---------

``make top-gds THREADS=8 ROUTE_THREADS=8`` on an empty build folder of a new
machine, 02:22 to 04:33, with the ECO's uncommitted flow in the checkout. Every
stage digest that run record 36 gives came out the same: the tile's
``floorplan`` to ``cts`` as in run record 20, the top's ``global_place``
9b0d5fc7, ``placed`` 48d5ae6c, ``cts`` 755fa565, ``global_route`` 5433e693,
``route`` 3088bdfe, ``eco`` 6f6dcdd7 and ``final`` 2319ed58. So release 1.4
still rebuilds digest for digest beside the ECO's flow. ``signoff run
signoff/rems_tile.toml`` on that build (04:37 to 05:05, 4 jobs): ``SIGNOFF
PASS rems_tile``.

The cone plan (``make eco-plan``, the same in every trial):

.. code-block:: text

   eco cones: start 18536 cells, synthesis 10118 cells
   eco cones: 6056 endpoints compared, 53 differ in simulation, 34 new, 0 only in the start database
   eco cones: 5951 endpoints proved equal, 18 more differ
   eco cones: 178 start nets proved equal of 240 tried
   eco cones: 71 changed and 34 new endpoints, 34 new flip-flops, 489 gates copied

The 71 changed endpoints are ``trig_strobe``, ``trig_offset`` (5), ``trig_count``
(48) and the core bridge's ``response_data`` (16) and ``response_error``.

Trials
------

=====  ====================================================  ==================================================
Trial  Change                                                Result
=====  ====================================================  ==================================================
1      First build of the flow; fill put back in the ECO's   DPL-0033: the filler placer overlapped the fill
       own session                                           cells that were restored; the fill moved to a
                                                             session of its own (``eco_fill.tcl``)
2      Dead logic swept over the whole die                   The sweep also removed 56 load cells that the
                                                             tree builder leaves on the clock nets; the sweep
                                                             now walks back only from the nets that the
                                                             endpoints left (285 cells)
-      Repair with the unchanged cells kept                  RSZ-3006: a kept cell stops the repair from
                                                             buffering the nets in front of it; the unchanged
                                                             nets are kept in place of the cells
3      Route: changed nets and nets within 0.3 um of a new   1,602 nets routed, 18,218 held; the detailed
       or moved cell (release 1.4's rule)                    route stayed at 2 to 5 M2 shorts between held
                                                             wires and new nets of the register bank for
                                                             about 45 minutes; stopped
4      Reach 0.5 um, and start cells with a pin on a         3,544 nets routed; 2,702, 722, 568, 169, 145,
       changed net count as changed                          116, 96, 22, 10, 4, 2, 2 violations; stopped in
                                                             the twelfth pass. Both shorts lay between the M2
                                                             wire of the held clock net
                                                             ``clknet_1_0__leaf_u_core_regs/load_clk[2]``
                                                             (x 26.28 to 27.77 um, y 21.096 to 21.114 um) and
                                                             the new nets ``eco_0326_`` and ``eco_0611_``,
                                                             whose drivers stood under it
-      Placement blockages over the clock wires              The legalizer kept the new cells under the clock
                                                             wires (same result as trial 4 in the first pass,
                                                             2,702 violations; a new cell under a wire in the
                                                             database before the route); stopped. Outside a
                                                             fence the same blockage moved a cell (checked in
                                                             a scratch session), so the legalizer ignores
                                                             blockages inside a fence
5      Fixed blocker cells on the 19,922 sites under clock   0 of 523 new cells under a clock wire; 3,546 nets
       wires on M1 and M2 while legalizing                   routed, 16,274 held; 0 violations after 2,539 s
                                                             of detailed route. Sign-off failed on slew,
                                                             capacitance and setup (below)
6      Repair on parasitics estimated from the placement,    Below
       and the inputs of registers behind leaf nets that
       gained sinks left to the repair
=====  ====================================================  ==================================================

Trial 5
-------

The ECO stage, 05:37 to 06:21 (``make eco-gds``, 8 threads):

.. code-block:: text

   eco netlist: 34 flip-flops added, 489 gates copied, 105 endpoints connected
   eco netlist: 285 dead cells removed
   eco place: 19922 sites under clock wires on M1 and M2 taken by 4672 blocker cells
   eco place: 0 of 523 new cells under a clock wire after legalization
   eco scan: chain 12 takes 16 flip-flops between u_core_regs/hold_mask\[5\]$_DFF_P_ and u_core_regs/cfg_ctle\[3\]$_SDFF_PP0_, 994 to 1010 long, -1.1 um more wire
   eco scan: chain 14 takes 18 flip-flops between u_pattern_trigger/previous\[7\]$_DFF_P_ and u_pass_through/pass_out\[379\]$_DFF_P_, 849 to 867 long, 5.6 um more wire
   eco repaired at ss: setup 82.5 ps, hold 28.8 ps
   eco repaired at ff: setup 258.5 ps, hold 9.7 ps
   eco patch: 530 cells added, 285 removed, 0 resized
   eco route: 946 nets changed pins (6 clock), 1559 new or changed cells, 2600 nets over them
   eco route: 3546 nets to route, 16274 nets held (319 clock)
   eco route: global route 1 s, detailed route 2539 s, 0 violations
   eco held wires: 319 of 325 clock nets kept their pins; 16274 nets held, 0 of them changed
   eco patches: 36758 in the route's nets, 37789 after the ECO; 29501 on the held nets, 0 nets changed
   eco fill: 80617 of 81815 start fill cells back in place, 1096 new ones

The new flip-flops' clocks come from six leaf nets of the free tree
(``clknet_leaf_7``, ``_55`` and ``_6`` of the west registers' tap, 4, 10 and 2
sinks; ``clknet_leaf_7``, ``_14`` and ``_6`` of the east tap, 15, 1 and 2);
the other 319 clock nets kept their pins and wires.

``signoff run signoff/rems_trig_eco.toml`` (8 jobs, from 06:24) was stopped
after its first checks, which had shown the faults. It had passed lock,
size, structure, placement, parasitics, equivalence with the patched
synthesis (6 of 6 items, with ``scan_en`` = 0), corners, crossings, design
and grid, and failed:

.. code-block:: text

   FAIL  electrical   1 of 13 items passed
           fail slew/func/SS: 107 pins over; worst u_pattern_trigger/eco_7005_/A1 2.31 ns (at most 0.32)
           fail capacitance/func/SS: 17 pins over; worst u_pattern_trigger/eco_7154_/Y 102.3 fF (at most 46.08)
   FAIL  slack        27 of 30 items passed
           fail setup/func/SS: -0.60907 ns (at least 0), u_core_regs/holdoff[14]$_SDFFE_PP0P_/QN to u_pattern_trigger/holdoff_left[14]$_SDFFE_PP0P_/D; 14 of 7558 endpoints miss
   FAIL  frozen       4 of 6 items passed
           fail placement: 285 changes: u_core_bridge._195_ (removed), ... and 280 more
           fail clock_tree: 34 changes: u_core_regs.holdoff[0]$_SDFFE_PP0P_ (added), ... and 29 more

The cause of the first two: the repair read the start's SPEF, which holds no
new net, so it took every new net as short. The copied ``HOLDOFF`` bus runs
from the register bank in the west zone to the trigger in the east, about
460 um, and kept unbuffered drivers. Trial 6 estimates every net's
parasitics from the placement for the repair.

The frozen failures are the expected ones. With the except list of
``signoff/rems_trig_eco.toml`` (the three patterns of the new flip-flops and
the 285 removed gates, written by ``flow/scripts/eco_frozen_except.py``),
``--only frozen`` passed on this database:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 59 s
           note: placement: frozen.except allows 285 changes
           note: clock_tree: frozen.except allows 34 changes
   figures: cells_added=530 cells_removed=285 cells_resized=0 cells_moved=0 nets_rerouted=3196

``make eco-report`` on this database (``report_top.tcl`` at SS, TT and FF):
tiles' clock pins 302.9 to 307.9 ps at SS (5.0 ps; release 1.4 5.0 ps),
port registers from -14.7 to +17.5 ps of their mean at SS, -12.3 to +13.8 ps
at TT and -11.0 to +12.3 ps at FF (release 1.4 14.7, 11.5 and 10.4 ps). The
worst hold at FF was 1.5 ps, from ``u_core_regs/disarm`` to the scan input of
``u_core_regs/thresh2[1]``: an unchanged net whose capture register sits
behind a clock gate that a leaf net with new sinks drives, clocked 46 ps after
the launch. The repair could not touch the kept net. Trial 6 leaves the data
and scan inputs of registers behind such leaf nets to the repair.

``make eco-floorplan-final`` passed on this database: 16 complete chains hold
every scan flip-flop, chain 12 with 1,010 elements and chain 14 with 867.
``make eco-four-state`` passed on the patched RTL. ``make
eco-scan-shift-top`` (Icarus, 06:35 to 07:27) passed on this database's
netlist; the ECO's later trials keep the same chains:

.. code-block:: text

   chain 12 from scan_in[12]: 1010 flip-flops, not inverting, 1320 bits checked, 0 early, 0 wrong
   chain 14 from scan_in[14]: 867 flip-flops, inverting, 1463 bits checked, 0 early, 0 wrong
   SCAN-SHIFT PASS

Trial 6
-------

From 06:29, the same plan (``make eco-gds``, 8 threads). The repair on the
estimated parasitics:

.. code-block:: text

   eco patched at ss: setup -780.8 ps, hold 27.1 ps
   eco patched at ff: setup -245.1 ps, hold 4.0 ps
   [INFO RSZ-0034] Found 38 slew violations.
   [INFO RSZ-0038] Inserted 146 buffers in 36 nets.
   [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco repaired at ss: setup 14.0 ps, hold 27.1 ps
   eco repaired at ff: setup 237.3 ps, hold 8.3 ps
   eco patch: 675 cells added, 285 removed, 2 resized
   eco route: 1094 nets changed pins (6 clock), 1707 new or changed cells, 2937 nets over them
   eco route: 4031 nets to route, 15934 nets held (319 clock)

The route, and the stage's end (06:29 to 07:08):

.. code-block:: text

   eco repair: 106 registers behind 6 clock nets that gained sinks, 212 input nets left to the repair
   eco route: global route 1 s, detailed route 2216 s, 0 violations
   eco held wires: 319 of 325 clock nets kept their pins; 15934 nets held, 0 of them changed
   eco patches: 36758 in the route's nets, 38170 after the ECO; 28496 on the held nets, 0 nets changed

The detailed route went 2,718, 608 (second pass), 142, 36, 11 and 0
violations. ``make eco-report`` on the final database:

.. code-block:: text

   top final setup at ss: WNS 13.9 ps, TNS 0.0 ps, 0 failing endpoints
   top final hold at ff: WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   top final clock at ss: tile clock pins 304.8 to 309.8 ps, spread 5.1 ps
   top final port registers at ss: 1324 of 2087 top registers, from -13.5 to +17.0 ps of their mean 437.4 ps
   top final port registers at tt: 1324 of 2087 top registers, from -11.2 to +13.6 ps of their mean 340.5 ps
   top final port registers at ff: 1324 of 2087 top registers, from -10.1 to +12.4 ps of their mean 285.1 ps
   top final setup at ss: u_pattern_trigger/holdoff_left[3]$_SDFFE_PP0P_/QN to u_core_bridge/response_data[1]$_DFFE_PP_/D, slack 13.9 ps
   top final   launch clock 453.1 ps, cells 649.2 ps, wire 145.4 ps, arrival 1247.7 ps
   top final   capture clock 386.5 ps, check 17.5 ps, required 1261.6 ps

Against release 1.4 (run record 36): setup at SS +13.9 ps (+72.9), hold at
FF +5.7 ps (+9.7), tiles' clock pins within 5.1 ps (5.0), port registers
within 17.0, 13.6 and 12.4 ps of their mean (14.7, 11.5 and 10.4). The
worst setup path is the new read-back of ``STATUS[1]``: the holdoff counter's
OR in the trigger, in the east zone, to the core bridge's response register in
the west, across the die in one cycle. Each of the issue's bars on the ECO
top is met in the functional mode on this report: setup at least +10 ps at SS,
hold at least +5 ps at FF, tiles' clock pins within 10 ps at SS and port
registers within 20 ps of their mean at every corner.

The 146 repeaters of the long nets take the patch to 675 added cells, over
the goal of 580 that the specification set from the plan before the trials;
the goal did not foresee the repeaters of a bus across the die. The worst
hold at FF after the repair (8.3 ps) is on an unchanged path
(``u_decoded_output/sym_data[25]`` scan input) that the estimated parasitics
read lower than the start's SPEF (at least 9.7 ps there).

Trial 6 sign-off
----------------

``signoff run signoff/rems_trig_eco.toml -D tile_views=build/rems_tile/views -j 12 --record`` from 07:17:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 53 s
   PASS  slack        30 of 30 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 56 s
   FAIL  frozen       6 of 7 items passed, 84 s
           fail placement: 1 changes: u_apb_bridge._320_ (was 22.14 9.18 R0, is 22.14 9.45 MX)
   PASS  lvs          7 of 7 items passed, 366 s
   PASS  power        4 of 4 items passed, 578 s
   PASS  bench        16 of 16 items passed, 683 s
   PASS  ir           2 of 2 items passed, 742 s
   PASS  routing      6 of 6 items passed, 767 s
   PASS  gatesim      24 of 24 items passed, 838 s
   PASS  rtl          6 of 6 items passed, 858 s
   PASS  mutants      2 of 2 items passed, 1293 s
   PASS  drc          3 of 3 items passed, 1505 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail cells_added: 675 (at most 580)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=2882.2 wire_length_um=5.8511e+05 power_mw=134.57 period_ns=0.903 setup_slack_ns=0.01387 hold_slack_ns=0.005742 timed_endpoints=16446 ...
   SIGNOFF FAIL rems_trig_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record

The frozen figures: 675 cells added, 285 removed, 2 resized, 1 moved, 3,655
nets routed again (goals: at most 580, 315 and 4,000). Every other check
passed: the gate-level runs of the ECO netlist (the twelve runs, the three
holdoff runs among them), equivalence with the patched synthesis and with the
patched RTL, routing, DRC and LVS, and slack in both modes at every corner
(setup +13.9 ps at SS, hold +5.7 ps at FF, the worst of both modes).

Against release 1.4's top (run record 36): cell area 2,882.2 um2 (2,821.8),
wire length 585,108 um (569,793), power 134.57 mW (134.44), setup +13.9 ps
(+72.9), hold +5.7 ps (+9.7). ``--record`` wrote these figures to
``runs/signoff.csv`` under ``rems_trig_eco``, so that a later build of the
ECO is compared with them.

``make eco-flat-timing`` on trial 6's sign-off netlist and parasitics with the
tile's (07:45 to 07:51) passed:

.. code-block:: text

   flat SS func: setup WNS 13.9 ps, TNS 0.0 ps, 0 failing endpoints of 32371
   flat SS func: setup across a tile edge: 58.2 ps, from u_core_regs/level2[11]$_SDFF_PP0_/QN to g_tile[6].u_tile/level_q[35]$_DFF_P_/D
   flat SS func: setup inside the top: 13.9 ps, from u_pattern_trigger/holdoff_left[3]$_SDFFE_PP0P_/QN to u_core_bridge/response_data[1]$_DFFE_PP_/D
   flat FF func: hold WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints of 31953
   flat FF shift: hold WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints of 31953
   flat_timing: PASS

So hold at FF is +5.7 ps in both modes, flat as through the tile's views.

``make eco-design-figures`` (07:51 to 07:57) passed: the top's utilization
72.2% with the tiles, and clock ``clk`` at SS 407.9 ps mean insertion over
2,099 registers.

The setup repair had upsized two start cells, and the legalizer moved one a
row up. The flow now puts such a cell back with its start master and place
and legalizes the other changed cells around it; a scratch session of the ECO
up to its route (4 threads, 07:22 to 07:26) put back that cell and kept the
repaired slack:

.. code-block:: text

   eco place: 1 resized start cells that the legalizer moved put back: u_apb_bridge/_320_
   eco repaired at ss: setup 14.0 ps, hold 27.1 ps
   eco repaired at ff: setup 237.3 ps, hold 8.3 ps
   eco patch: 675 cells added, 285 removed, 1 resized

No ECO has been routed with that change yet.

What stays open
---------------

- The ECO top is not signed off: the fix for the moved start cell is not yet
  built and routed, and ``cells_added`` (675) misses its goal of 580, which the
  specification set from the cone plan before the trials. The goal left out
  the 146 repeaters that the ``HOLDOFF`` bus and the other new nets across the
  die need; it stands as set.
- Of the own checks that read the ECO's sign-off output, flat timing and
  the design figures ran on trial 6 and passed; the coupling bound and the
  hand-off views were not run.
- Release 1.5 needs a clean ``make signoff`` at one commit once the ECO top
  passes.
