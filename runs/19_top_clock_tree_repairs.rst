Seventh pass: the top's clock tree repaired, and one scan input over-delayed
============================================================================

The top was built by ``make signoff THREADS=8 ROUTE_THREADS=8`` in a copy of
run 18's clone, pulled forward to commit 76c6f78 before the run. The tile's
inputs did not change, and its stages kept the digests of run 18 (floorplan
4b7b030d2c89d4ae to final 337b28c6ae866522). The top reran from its floorplan,
whose digests up to placement equal run 18's, because its settings changed.

Cause
-----

Run 18's top failed one item, the clock slew at
``u_pass_through/west_stage[8]/CLK`` (159.3 ps at TT against 60 ps), and passed
the port skew with 0.1 ps to spare. Reading the tree after the clock tree stage
on run 18's placement gave two causes:

- The tree builder hung that register directly on a branch net
  (``clknet_4_2__leaf_clk_regs``, later ``net19029``) among eight leaf
  buffers, 130 um from the branch buffer. It is the only register of 2,053 on
  such a net. It happens with and without obstruction awareness.
- With obstruction awareness, every branch buffer that fell on a tile went to
  the spine, and the branches to the corners of the end zones ended in wires
  of 100 to 150 um with one or two extra buffers. The leaves behind them read
  150 to 206 ps of slew at their inputs at SS, and the port registers of the
  south-west and north-east corners came up to 48.3 ps after the mean.

Fix
---

``flow/scripts/clock_repair_top.tcl``, called after the tree is built:

- a register on a branch net further than 30 um from its driver moves to the
  leaf net of its nearest neighbour with the same clock source;
- a clock net whose estimated slew at SS exceeds 60 ps gets a BUFx12f repeater
  for each group of loads more than 40 um from its driver;
- the tree builder runs with ``-no_obstruction_aware``.

Judged after the tree, on run 18's placement (placement estimates, SS):

=======================================  ============  ============  ============
Tree                                     Latest port   Slowest       Setup / hold
                                         register      clock net     after repair
=======================================  ============  ============  ============
Run 18 (obstruction aware)               +48.3 ps      206 ps        +43.0 / +8.1
Aware, stray register moved, repeaters   +47.9 ps      under 60 ps   +76.1 / +6.1
Not aware, stray moved, repeaters        +25.8 ps      under 60 ps   +52.9 / +7.8
Not aware, stray moved, no repeaters     +23.9 ps      136 ps        +49.8 / +7.6
=======================================  ============  ============  ============

The third row was committed (76c6f78).

Build of 76c6f78 (run 19)
-------------------------

=====================================  ====================  ====================
Stage                                  Run 18                Run 19
=====================================  ====================  ====================
Top clock tree, setup / hold           +43.0 / +8.1 ps       +52.9 / +7.8 ps
Top global route, setup / hold         +17.9 / -33.0 ps      +34.1 / +7.3 ps,
                                                             0 overflow
Top detailed route                     0 violations          0 violations (29 min)
Before the ECO, setup SS / hold FF     +5.7 / -16.3 ps       -12.9 / -4.4 ps
ECO                                    2,840 delay cells,    2,810 delay cells,
                                       480 hold buffers      604 hold buffers
After the ECO's route, setup SS        -15.2 ps              -91.2 ps
After the routed Vt swap, setup SS     +15.0 ps              -16.4 ps (7 cells)
=====================================  ====================  ====================

``make signoff`` gave ``SIGNOFF PASS rems_tile`` (27 passed) and::

   SIGNOFF FAIL rems_trig (not signed off): 26 passed; failed: slack, record; open: clocks
   fail setup/func/SS: -0.016522 ns (at least 0), scan_in[13] to u_nbr_exchange/nbr_ctle[30]$_DFF_P_/SI; 1 of 7490 endpoints miss
   fail port_skew/func/SS/clk: 0.055401 ns (at most 0.04515), u_slot_valid/window_valid_d1$_SDFF_PP0_/CLK at 0.6596, mean 0.6042
   fail port_skew/func/TT/clk: 0.048319 ns (at most 0.04515), u_slot_valid/window_valid_d1$_SDFF_PP0_/CLK at 0.5139, mean 0.4656
   fail cell_area_um2: 3130.3, recorded as 3213.8 (within 64.3)

The clock slew item passed: the slowest clock pin at TT has 30.4 ps (159.3 ps
in run 18). The drop is 1.472% (1.686%), the power 136.0 mW, hold +7.1 ps at
FF. The clocks item shows as open because the pending row of run 18 still
stood. The record check fails on the cell area, 2.6% under run 18's. The own
checks of ``make signoff`` were stopped after the top's sign-off run, since
this build was not a candidate.

Setup miss
----------

The path runs from the ``scan_in[13]`` port through the hold cells
``hold24135`` and ``hold24136`` (HB4xp67) that the routed ECO's hold repair put
beside the port's input buffer, and on through two delay cells near the scan
input in the spine::

   1   15.0  194.5  139.9 1328.5 v hold24136/Y (HB4xp67_ASAP7_75t_SL)

The repair read the new net of ``hold24136`` as short, and the ECO's route
made it a 15 fF wire across the die, which the HB4 drives in 140 ps at SS. The
endpoint kept 98.0 ps of hold at FF. The fix (e39e5f2, 93cb5d4) moves every new
hold cell of the routed repair to the centre of its loads before the route, so
it drives a short net and the port's buffer keeps the wire that it drove
before the repair.

The same build with the hold cells moved (e39e5f2, the clone pulled forward
before the ECO, which reran from there) gave -44.2 ps of setup at SS after the
ECO's route (-91.2 ps), +15.0 ps after the Vt swap (5 cells), and hold +16.7 ps
at FF. ``signoff run signoff/rems_trig.toml --only slack,clocks`` on its
final databases::

   PASS  slack        30 of 30 items passed
   figures: period_ns=0.903 setup_slack_ns=0.014413 hold_slack_ns=0.016685
   fail port_skew/func/SS/clk: 0.063007 ns (at most 0.04515), u_slot_valid/window_valid_d1$_SDFF_PP0_/CLK at 0.6694, mean 0.6064

Port skew miss
--------------

``u_slot_valid/window_valid_d1`` sits with the slot-valid registers at the
centre of the spine, on leaf buffers 36 and 37. The tree's branch points follow
a grid that the end zones' registers dominate (level 4 lies at x = 30 to 66 um
and 301 to 430 um), so those leaves hung 144 um from the branch buffer
``clkbuf_4_6__f_clk_regs`` at (66.1, 88.0) um. The placement estimate put them
+25 ps from the mean, while global route gave +62 ps and sign-off +55.4 ps. The
first tree without repeaters gave +62.3 ps at global route too, so the
repeaters are not the cause.

The fix (93cb5d4) taps a leaf buffer whose input comes more than 20 ps after
the leaves' median at SS, and lies more than 40 um from its driver, from the
nearest earlier branch net within 40 um, through BUFx4 cells beside it until
it is back at the median. On run 19's placement leaves 36 and 37 were tapped
from ``clknet_1_0_0_clk_regs`` through six buffers each, and leaf 109 from
``clknet_3_6_1_clk_regs`` through one. At global route the port registers then
spread from -16.7 to +25.1 ps around the mean (from -19.4 to +62.2 ps in run
19), with setup +28.8 ps and hold +7.6 ps.

Incremental route on the routed top
-----------------------------------

On run 18's routed top (``route.odb``), at 4 threads, without the sign-off's
parasitics:

- With no change, an incremental global route and a detailed route counted 0
  violations at 10% of the first pass, which was then stopped.
- With 40 HB1 delay cells in front of register inputs across the die,
  legalized with every other cell locked, the 40 changed nets' wires destroyed
  and an incremental global route, the detailed route counted 509 violations
  after its first pass and 3,621 after its second, and rerouted every net from
  its guides at the run time of a fresh route (about 35 minutes for the two
  passes). Of the nets that the change did not touch, 74 came out with new
  wires, 73 of them clock nets, whose tapered pin segments were routed anew.

The 205,000 violations of run record 13 did not appear. An incremental ECO
would still move clock wires unless they are fixed, and saves no time here, so
the ECO still routes every signal afresh.
