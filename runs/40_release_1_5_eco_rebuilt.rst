Release 1.5's ECO built on an empty folder: the record and the added-cell goal
==============================================================================

This run builds release 1.4's layout and the holdoff ECO on an empty build
folder at commit 45880d0 (the flow of release 1.4.1 and of the ECO with the
put-back of a moved resized start cell), judges the ECO top with
``signoff run signoff/rems_trig_eco.toml`` and writes its figures to
``runs/signoff.csv``. It answers two items on which ``make signoff`` of
45880d0 failed elsewhere: the ECO's goal on added cells and its recorded setup
slack. Times are UTC on 28 December, on a machine with 15 cores.

The build
---------

``make tile-gds views THREADS=8 ROUTE_THREADS=8`` (10:53 to 11:42), beside
``make top-synth THREADS=8`` and ``make eco-synth THREADS=4``; then ``make
top-gds THREADS=8 ROUTE_THREADS=8`` (11:42 to 13:08) and ``make eco-gds
THREADS=8 ROUTE_THREADS=8`` (13:08 to 13:44). Every stage digest of both
levels equals run record 39's: the tile's ``route`` eba2d5d2 and ``final``
e12a98bd, the top's ``global_place`` 9b0d5fc7, ``placed`` 48d5ae6c, ``cts``
755fa565, ``global_route`` 5433e693, ``route`` 3088bdfe, ``eco`` 6f6dcdd7 and
``final`` 2319ed58. The ECO top's digests: ``eco`` 77b57058, ``final``
c605e581.

The ECO stage, from its log:

.. code-block:: text

   eco patched at ss: setup -780.8 ps, hold 27.1 ps
   eco patched at ff: setup -245.1 ps, hold 4.0 ps
   [INFO RSZ-0034] Found 38 slew violations.
   [INFO RSZ-0039] Resized 19 instances.
   [INFO RSZ-0038] Inserted 146 buffers in 36 nets.
   [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco place: 1 resized start cells that the legalizer moved put back: u_apb_bridge/_320_
   eco place: 0 of 675 new cells under a clock wire after the repair
   eco repaired at ss: setup 14.0 ps, hold 27.1 ps
   eco repaired at ff: setup 237.3 ps, hold 8.3 ps
   eco patch: 675 cells added, 285 removed, 1 resized
   eco route: 4031 nets to route, 15934 nets held (319 clock)
   eco route: global route 1 s, detailed route 1978 s, 0 violations
   eco held wires: 319 of 325 clock nets kept their pins; 15934 nets held, 0 of them changed
   eco fill: 80046 of 81815 start fill cells back in place, 1637 new ones

The 675 added cells are the cone plan's 34 flip-flops and 489 gates, the
design repair's 146 repeaters in 36 nets and 6 hold buffers. The repeaters
sit in the new nets that cross the die from the register bank in the west
zone to the trigger in the east, the copied ``HOLDOFF`` bus among them. The
picture of the added and removed cells drawn from this build's DEF by
``flow/scripts/picture_eco.py`` is byte for byte ``runs/rems_trig_eco.png``.

Sign-off
--------

``signoff run signoff/rems_tile.toml -j 8`` (14:16 to 14:24): ``SIGNOFF PASS
rems_tile``, 28 passed, every figure as recorded. Then, side by side from
14:30, ``signoff run signoff/rems_trig.toml -D tile_views=build/rems_tile/views
-j 6``: ``SIGNOFF PASS rems_trig``, 30 passed, setup +72.9 ps, hold +9.7 ps;
and ``signoff run signoff/rems_trig_eco.toml -D
tile_views=build/rems_tile/views -j 8 --record``, with the goal's row in
``signoff/pending``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 49 s
   PASS  slack        30 of 30 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  frozen       7 of 7 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 331 s
   PASS  power        4 of 4 items passed, 568 s
   PASS  routing      6 of 6 items passed, 754 s
   PASS  bench        16 of 16 items passed, 773 s
   PASS  gatesim      24 of 24 items passed, 1039 s
   PASS  mutants      2 of 2 items passed, 1576 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail cells_added: 675 (at most 580) [open: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=2882.2 wire_length_um=5.8509e+05 power_mw=134.57 period_ns=0.903 setup_slack_ns=0.013522 hold_slack_ns=0.005631 timed_endpoints=16462 ...
   SIGNOFF OPEN rems_trig_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The frozen check passes with the put-back of the moved start cell: 1 cell
resized, none moved. The one failing item is the goal on added cells, which
stands in ``signoff/pending`` with its figure.

The record
----------

``runs/signoff.csv`` held trial 6's figures (run record 38), made before the
put-back. This build's figures are within the record's tolerances of them:
setup +13.5 ps at SS (13.9), hold +5.6 ps at FF (5.7), cell area 2,882.2 um2,
power 134.57 mW, wire length 585,086 um (585,108), timed endpoints 16,462
(16,446; the mended shift constraints of release 1.4.1 time the clock gates'
test enables). ``--record`` wrote them over trial 6's.

A ``make signoff`` of 45880d0 on two other machines reported setup
+45.0 ps (0.044987 ns) for the ECO top, 31.1 ps over the record, which this
build does not repeat. What was tried here to find a cause:

- The tile's stages ``global_place``, ``placed``, ``grid``, ``cts`` and
  ``global_route`` made again at ``THREADS=4`` (the make's default; this run
  and every earlier record use 8) in a scratch folder: the same digests.
- The cone plan (``eco_cones.py``) run twice more on this build's dumps: the
  same edits file, byte for byte.
- The start's parasitics (``eco_extract.tcl``) extracted again at 4 threads:
  the same SPEF apart from its date.

The ECO's own session sets its thread count from ``ROUTE_THREADS``. The top's
stages and the ECO stage were not built at 4 threads, nor at any count other
than 8, and the other machines' stage digests are not known here, so the
cause of the 45.0 ps stays open.

Own checks on the ECO top
-------------------------

On this build: ``make eco-scan-shift-top`` (14:16 to 14:43) passed, chain 12
with 1,010 flip-flops and chain 14 with 867, 0 early, 0 wrong; ``make
eco-four-state`` and ``make eco-floorplan-final`` passed (16 complete chains,
2,175 flip-flops of the top, all scan cells). ``make eco-report``: setup at SS
+13.5 ps, from ``u_pattern_trigger/holdoff_left[3]`` to
``u_core_bridge/response_data[1]`` (launch clock 453.0 ps, cells 649.7 ps,
wire 145.3 ps; capture clock 386.4 ps), hold at FF +5.6 ps, from
``u_core_regs/disarm`` to the scan input of ``u_core_regs/thresh2[1]``; the
tiles' clock pins 304.7 to 309.8 ps at SS (5.1 ps); the port registers
within 17.0, 13.7 and 12.4 ps of their mean at SS, TT and FF. ``make
eco-flat-timing`` passed: setup +13.5 ps at SS in the functional mode, with
the same worst path, and hold +5.6 ps at FF in both modes. ``make
eco-coupling-bound`` passed (setup inside the tile +21.0 ps at SS), and
``make eco-design-figures`` passed (the top's utilization 72.2% with the
tiles, SLVT 2.3% of the design's cells). ``make handoff`` wrote and read back
the views of both levels and of the ECO top (``rems_trig_1_5``: setup
+13.52 ps at SS, hold +5.63 ps at FF, 2 endpoints without a check in func),
and ``make handoff-fault`` rejected all 4 bad copies.

The other steps of ``make signoff``, run one by one on the same build from
15:13: scan shift of the tile and of the top, four-state, flat timing (hold
+9.7 ps at FF in both modes), coupling bound, design figures, floorplan checks
of both levels, the strobe report and every fault check (flat timing,
coupling bound, design figures, four-state, scan shift, strobe report, ECO
patch), the tile's and the top's final reports: all passed, and no stage of
either level was made again.

Sign-off at 19084d1, which holds this build's figures and the goal's row
(15:13 to 15:44, 8 jobs):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN rems_trig_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults

What stays open
---------------

- The ECO top adds 675 cells against a goal of 580 (``signoff/pending``).
- The setup slack of 45.0 ps that ``make signoff`` gave on other machines
  is not repeated here and its cause is not found.
- No single ``make signoff`` was run at the commit that records these
  figures: its steps were run one by one on this build, at 8 threads.
