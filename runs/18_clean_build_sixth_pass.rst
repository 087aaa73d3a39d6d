Sixth pass: fanout-limited tile, delay-cell fallback and routed slew margin
==========================================================================

Both levels were built by ``make signoff THREADS=8 ROUTE_THREADS=8`` with an
empty HOME in a fresh clone of commit cf1a11a. The clone was pulled forward
three times, each time before the stages that the new commits change had
run, and the make was restarted: to 71d1001 and c691b29 (the top's ECO)
during the tile's ECO, to b8f4837 (the tile's ECO) after the tile's views,
and to 6114fb9 (the top's routed Vt swap) after the first sign-off of the
top. Every stage reruns when the content of its inputs changes, so the
databases are those that a clean build of 6114fb9 gives. Later commits change
no flow input.

Changes since run record 17
---------------------------

- Tile: a fanout limit of 64 in every repair from placement on (settings
  ``max_fanout``, applied by ``read_stage``). Placement's repair found 9
  fanout misses on the register file's read selects and built trees for
  them.
- Tile ECO: scan enable is freed for the design repair, which then found the
  two scan-enable buffers that the fanout trees had left weak (BUFx2 and
  BUFx3, about 40 SE pins each, 332 ps) and buffered them (4 buffers).
- Top ECO: a delay cell whose guard fails gives way to the largest cell that
  setup can spare, and design repair works to a 30% slew margin.
- Top Vt swap: the driver of any pin over 300 ps of slew goes to SLVT. The
  first sign-off of this build failed on one broadcast trunk buffer's input
  at 327.8 ps against 320 ps; the swap of its driver (INVx4) gave 317.5 ps.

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
cts            90ccae8ec1129217    e6944622fafd466e
global_route   3a0260fd5512e834    c32d18dfe7b3b819
route          eba2d5d2e9537add    60ef23572481611a
eco            412f9a0ab894b003    e25c73bdab57736e
vt_swap        73abf0a1aa614e7c    8108172191166bab
final          337b28c6ae866522    dbe61b63d6b54dff
=============  ==================  ==================

Figures
-------

===============================  ====================  =====================
Stage                            Run 17                This run
===============================  ====================  =====================
Tile global route                +11.9 / +13.8 ps      +13.9 / +13.8 ps
Tile before the ECO, SS / FF     -62.1 / +11.1 ps      -4.8 / +12.8 ps
Tile after the Vt swap           +20.1 / +13.5 ps,     +20.1 / +13.3 ps,
                                 1.9% SLVT             1.3% SLVT
Top clock tree (placement        +31.5 / +7.8 ps       +43.0 / +8.1 ps
estimates)
Top global route                 -4.7 / +6.2 ps        +17.9 / -33.0 ps,
                                                       0 overflow
Top detailed route               0 violations          0 violations (29 min)
Before the ECO                   +2.3 / -6.5 ps        +5.7 / -16.3 ps
ECO                              2,709 delay cells,    2,840 delay cells (none
                                 77 skipped, 745 hold  skipped), 480 hold
                                 buffers               buffers, 57 slew
                                                       buffers (46 min)
Leaves at SS around the mean,    -64.1 to +50.8 ps     -69.1 to +54.9 ps (61
after the routed balance                               buffers)
Routed Vt swap, setup SS         -4.2 to +15.4 ps      -15.2 to +15.0 ps,
                                                       74 cells (0.3%)
Routed top, hold SS / FF         +26.7 / -4.9 ps       +13.6 / +6.4 ps
===============================  ====================  =====================

The figures up to the Vt swap come from the stages' logs (extracted
parasitics after routing). The ECO's route ended with
``[INFO DRT-0199]   Number of violations = 0.``

The second repair pass at the top's global route left -33.0 ps of hold after
its fresh global route, against +2.3 ps after the first; the ECO repaired it
on the routed database.

Registered strobes
------------------

``make strobe-report`` on the final database (own extraction, worst path of
each group, setup at SS and hold at FF)::

   strobe commit: setup 225.1 ps at ss, hold 269.1 ps at ff
   strobe disarm: setup 407.0 ps at ss, hold 180.1 ps at ff
   strobe tap_write: setup 329.5 ps at ss, hold 73.3 ps at ff
   strobe adapt_en_copy_in: setup 527.8 ps at ss, hold 45.1 ps at ff
   strobe adapt_en_copy_out: setup 453.3 ps at ss, hold 85.2 ps at ff
   strobe step_copy_in: setup 498.7 ps at ss, hold 70.0 ps at ff
   strobe step_copy_out: setup 154.1 ps at ss, hold 46.4 ps at ff
   strobe core_reset: setup 170.2 ps at ss, hold 71.4 ps at ff
   strobe trigger_reset_in: setup 279.4 ps at ss, hold 280.3 ps at ff
   strobe trigger_reset_out: setup 301.0 ps at ss, hold 42.5 ps at ff
   strobe lms_reset_in: setup 490.7 ps at ss, hold 142.7 ps at ff
   strobe lms_reset_out: setup 383.7 ps at ss, hold 62.6 ps at ff

The worst, out of the LMS's copy of ``CTRL.step`` into an accumulator, has
154.1 ps, against 42.4 ps from the register bank directly in run 16.

Sign-off
--------

``make signoff`` gave these verdicts (its own checks after the top's run were
still going when this record was written, see below)::

   SIGNOFF PASS rems_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rems_trig (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults
   fail slew/func/TT: 159.34 ps (at most 60), u_pass_through/west_stage[8]$_DFF_P_/CLK; 1 of 2141 pins over

``signoff run signoff/rems_tile.toml --release`` on the same databases gave
``SIGNOFF PASS rems_tile``.

==========================  ====================  ====================
Figure                      Tile                  Top
==========================  ====================  ====================
Setup at SS                 +20.1 ps              +15.0 ps
Hold (worst corner)         +13.3 ps at FF        +6.9 ps at FF
Port skew at SS             8.3 ps                45.0 ps (at most 45.2)
Clock skew                  15.0 ps               73.1 ps
Static drop                 0.142%                1.686%
Power                       9.31 mW               136.5 mW with the tiles
Cells                       18,785                22,947
Cell area                   2,358.3 um2           3,213.8 um2
SLVT                        1.3%                  0.3%
DRC, LVS                    pass                  pass
==========================  ====================  ====================

The clock slew miss: ``u_pass_through/west_stage[8]`` is clocked from a
level-4 net of the top's tree, ``net19029``, which the tree builder's
long-wire repair (``-repair_clock_nets``) drives with one BUFx16f
(``wire19033``) from (57.1, 85.3) um to eight leaf buffers between y = 3 and
54 um near the west edge. No later stage changes a clock net, so the miss
stands from the clock tree stage on. The fix belongs to the tree (a
designed trunk, or no register on a non-leaf net), and was not made in this
session.

Own checks on the same databases, each run on the sign-off's netlists and
SPEF beside ``make signoff`` (same commands and inputs as its steps):

- Flat timing: PASS. Setup +14.3 ps at SS (across a tile edge, from
  ``u_core_regs/level3[3]`` to tile 5's ``level_q[39]``), hold +6.9 ps at FF
  (``scan_in[12]`` to ``u_pass_through/west_stage[0]/SI``), no failing
  endpoint in either mode.
- Coupling bound: PASS. With the top's M6 crossings added to the tile's late
  paths (1,467 tile nets, 826.5 fF in all), setup inside the tile goes from
  +20.1 to +0.4 ps at SS; hold from an input goes from +14.3 to +10.0 ps at
  FF.
- Design figures: PASS. SLVT 1.2% of the whole design. Insertion delay at
  SS: tile 147.6 ps mean (skew 15.0 ps), top clk 637.4 ps mean (485.1 to
  683.3 ps, the tile pins 485.1 to 533.1 ps).
- Strobe report: above.
- Scan shift of the top, through all 16 chains (``make scan-shift-top`` on
  the final databases with ``SCAN_SHIFT_SECONDS=3600``): PASS, in about 25
  minutes beside the sign-off runs. The 1,800 s default of the step inside
  ``make signoff`` leaves little room on a loaded machine.
- Inside ``make signoff``: handoff and the tile's scan shift passed. Its later
  steps were still running when this record was written.
