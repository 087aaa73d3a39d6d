Eighth pass: tapped leaves at the spine's centre, hold cells beside their loads
===============================================================================

The top was built by ``make signoff THREADS=8 ROUTE_THREADS=8`` in a copy of
run 19's clone, pulled forward to commit 93cb5d4 before the run and to
2c4cce2 (the pending list alone) during its clock tree stage. The tile's
inputs did not change since run 18, and its stages kept run 18's digests. The
top reran from its clock tree stage, whose inputs changed, and its earlier
stages are run 19's, which equal run 18's up to placement. Every stage reruns
when the content of its inputs changes, so the databases are those that a
clean build of 2c4cce2 gives.

Changes since run record 19
---------------------------

- Late far leaves of the register tree are tapped from an earlier branch
  (``tap_late_leaves`` in ``flow/scripts/clock_repair_top.tcl``): leaves 36 and
  37 from ``clknet_1_0_0_clk_regs`` through six BUFx4 each, leaf 109 from
  ``clknet_3_6_1_clk_regs`` through one.
- The routed ECO moves each new hold cell to the centre of its loads before
  the route.

Stage digests
-------------

=============  ==================  ==================
Stage          Tile                Top
=============  ==================  ==================
floorplan      4b7b030d2c89d4ae    b0fcc97f18ad3cd9
pdn            b74bbd8692159b29    2979fd798dc6d859
scan           75c5ba414a13f8fb    99531cf61585204f
global_place   624cc67b7cc013fe    693da41091256a9f
placed         6a126cf6277edfab    dc04304eb3552d8b
grid           f09c710cc3d448d1
cts            90ccae8ec1129217    6cf52507003c099d
global_route   3a0260fd5512e834    4ff7be7f30d00565
route          eba2d5d2e9537add    4c484c6035439188
eco            412f9a0ab894b003    5f80376b9a9d2fab
vt_swap        73abf0a1aa614e7c    71faa8034f0d05b1
final          337b28c6ae866522    1868ea06e4298ddb
=============  ==================  ==================

The top's clock tree and global route stages gave the same digests at 4
threads, in a trial folder on run 19's placement, as at 8 threads in this
build.

Figures
-------

===============================  ====================  =====================
Stage                            Run 19                This run
===============================  ====================  =====================
Top clock tree (placement        +52.9 / +7.8 ps       +52.9 / +8.0 ps
estimates), setup / hold
Port registers after the tree    -20.0 to +25.8 ps     -16.7 to +25.1 ps at
                                                       global route
Top global route                 +34.1 / +7.3 ps       +28.8 / +7.6 ps,
                                                       0 overflow
Top detailed route               0 violations          0 violations (33 min)
Before the ECO, setup SS /       -12.9 / -4.4 ps       +35.6 / -0.0 ps
hold FF
ECO                              2,810 delay cells,    2,858 delay cells (1
                                 604 hold buffers      skipped), 600 hold
                                                       buffers, 72 slew
                                                       buffers (44 min)
Leaves at SS around the mean,    -24.4 to +68.2 ps     -22.5 to +50.1 ps (16
after the routed balance                               buffers)
After the ECO's route, setup SS  -91.2 ps              -7.8 ps
Routed Vt swap                   -16.4 ps, 7 cells     +15.4 ps, 5 cells
Routed top, hold SS / FF         +33.3 / +7.1 ps       +37.0 / +9.9 ps
===============================  ====================  =====================

The figures up to the Vt swap come from the stages' logs (extracted
parasitics after routing). The leaves' spread covers every group of the top's
registers, the clock-gated LMS accumulators among them, which take no port.
The port registers lie within -19.4 to +20.2 ps of the mean at SS on the final
database with the flow's own extraction.

Of the routed repair's 600 hold cells, 98 lay more than 10 um from the centre
of their loads and were moved there. 84 came back further than that after
legalization, mostly where the centre falls on a tile, and were moved again in
each of the eight passes, which changes nothing after the first.

Sign-off
--------

``make signoff`` gave::

   SIGNOFF PASS rems_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rems_trig: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Before the top's sign-off run started, ``signoff run signoff/rems_trig.toml
--record --only size,placement,routing,power,slack,constrained,exceptions`` on
the same databases wrote the top's figures into ``runs/signoff.csv`` (cell
area 3,136.1 um2 against run 18's 3,213.8 um2, 2.4% less), so that the
sign-off's record check compares this build with itself. ``signoff run
NAME.toml --release`` on the same databases gave ``SIGNOFF PASS rems_tile``
(27 passed) and ``SIGNOFF PASS rems_trig`` (29 passed), which makes this build
release 1.0.

==========================  ====================  ====================
Figure                      Tile                  Top
==========================  ====================  ====================
Setup at SS                 +20.1 ps              +15.3 ps
Hold (worst corner)         +13.3 ps at FF        +9.9 ps at FF
Port skew at SS             8.3 ps                19.7 ps (at most 45.2)
Clock slew at TT            16.6 ps               29.4 ps (at most 60)
Clock skew                  15.0 ps               75.0 ps
Mean clock arrival at SS    147.6 ps              605.8 ps
Static drop                 0.142%                1.448%
Power                       9.31 mW               136.0 mW with the tiles
Cells                       18,785                22,232
Cell area                   2,358.3 um2           3,136.1 um2
SLVT                        1.3%                  5 cells (0.0%)
DRC, LVS                    pass                  pass
==========================  ====================  ====================

Own checks
----------

Run on the sign-off's netlists and SPEF beside ``make signoff``, with the same
commands and inputs as its steps and their outputs in a folder of their own:

- Flat timing: PASS. Setup +6.1 ps at SS, on the path from ``scan_in[2]``
  across tile 2's edge to its register file's scan input
  (``g_tile[2].u_tile/regfile/entries[163]``), where the sign-off on the
  tile's views gives no path under +15.3 ps. Hold +9.9 ps at FF.
- Coupling bound: FAIL. With the top's M6 crossings added to the tile's late
  paths (1,467 tile nets, 829.7 fF in all, the worst copy of each), setup
  inside the tile goes from +20.1 to -0.2 ps at SS (+0.4 ps on run 18's top,
  826.5 fF). Hold from an input goes from +14.3 to +10.1 ps at FF.
- Design figures: PASS. SLVT 1.2% of the whole design. Insertion delay at
  SS: tile 147.6 ps mean (skew 15.0 ps), top clk 605.1 ps mean (459.4 to
  662.1 ps over the top's registers and the tiles' clock pins).
- Scan shift of the top through all 16 chains (``make scan-shift-top`` with
  ``SCAN_SHIFT_SECONDS=3600``): PASS.

The same steps inside ``make signoff`` gave the same verdicts.

``make signoff`` ran every step to the end::

   signoff: coupling_bound       FAIL
   signoff: FAIL, 1 of 22 steps failed, logs in build/signoff/steps

Every other step passed: both sign-off runs, the hand-off views and their
fault case, the scan shift of both levels, the four-state simulation, flat
timing, the design figures, both floorplan checks, every fault case and the
strobe report (worst setup +176.3 ps at SS and hold +37.5 ps at FF, out of the
LMS's copy of ``CTRL.step``).
