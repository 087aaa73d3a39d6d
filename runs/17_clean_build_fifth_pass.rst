Fifth pass: a clean build with the guarded routed repair and the top's Vt swap
==============================================================================

Both levels were built by ``make signoff THREADS=8 ROUTE_THREADS=8`` with an
empty HOME in a fresh clone of commit c8fb4d5, on a new machine. The clone was
pulled to commit 5877355 (the top's routed Vt swap) while the tile was still
being placed, before any top stage had run, so the build is that of 5877355.
The top's sign-off run was stopped after its own result, and the own checks
that follow it in ``make signoff`` were not run, because a corrected build had
started beside it (run record 18).

Repeatability on a new machine
------------------------------

Every tile stage from the floorplan to the detailed route wrote the digest of
run record 15 (``route f7e54bf842630dfe``), on a machine that none of those
builds ran on. The tile's flow changed only from the ECO on.

Changes since run record 16
---------------------------

- Tile ECO: ``repair_design`` on the extracted parasitics, and only the cells
  that kept their master and place are locked around legalization.
- Top ECO: one round of delay cells, each only where the path's setup slack
  exceeds 4.5 times the cell's listed delay plus 25 ps, and 25 ps of setup
  slack kept by the hold repair. The hold margin stays at 30 ps.
- Top: a Vt swap on the routed database (``vt_swap_top.tcl``) to 15 ps of
  setup slack at SS, which undoes any swap that leaves a path under 10 ps of
  hold. SLVT is read from the floorplan on but barred from every earlier
  repair.
- RTL: the LMS's copy of ``CTRL.adapt_en`` and ``CTRL.step`` (commit
  5680575), first built here.

Figures
-------

===============================  ====================  =====================
Stage                            Run 16                This run
===============================  ====================  =====================
Tile, setup SS / hold FF at      +20.2 / +13.8 ps      +20.1 / +13.5 ps
sign-off
Top clock tree (placement        +2.6 / +7.9 ps        +31.5 / +7.8 ps
estimates)
Top global route                 +2.3 / -11.0 ps       -4.7 / +6.2 ps,
                                                       0 overflow
Top detailed route               0 violations          0 violations (35 min)
Before the ECO                   +10.5 / -16.0 ps      +2.3 / -6.5 ps
ECO delay cells and hold         3,465                 2,709 delay cells (77
buffers                                                skipped for setup), 745
                                                       hold buffers
Leaves at SS around the mean,    -54.4 to +42.9 ps     -64.1 to +50.8 ps (65
after the routed balance                               buffers)
Routed Vt swap                   none                  -4.2 to +15.4 ps setup,
                                                       27 cells (0.1%)
Top sign-off, setup SS           -22.2 ps              +14.6 ps
Top sign-off, hold FF            +15.8 ps              -4.6 ps (1 endpoint)
Port skew                        pass                  42.9 ps (at most 45.2)
Static drop                      pass                  1.674%
Power                            void                  135.9 mW
Cell area                        3,204.3 um2           3,246.3 um2
===============================  ====================  =====================

The setup misses of run 16 are gone. The Vt swap took the routed top from
-4.2 ps to +15.4 ps at SS with 27 SLVT cells and restored none for hold.

Misses
------

``SIGNOFF FAIL rems_tile``, on slew alone::

   fail slew/func/SS: 8 pins over; worst regfile/_13248_/A 0.3244 ns (at most 0.32)
   fail slew/func/FF: 80 pins over; worst regfile/_13248_/A 0.3551 ns (at most 0.32)

The ECO's ``repair_design`` found the 163-load net and put one buffer
(``wire3494``, BUFx24) on its wire, which left 154 loads behind the buffer.
The new net had no parasitics in the ECO's session, so the repair saw no
slew on it. A fanout limit of 100 in the ECO alone was tried next on the
same route (commit d94ba38): it split the four register-file nets of over
100 loads, but sized the new buffers on nets that read as short, and the
tile's setup fell to -200.4 ps before the Vt swap (-50.9 ps after) with
new slew and capacitance misses, so that build was stopped at its views.
The limit now holds in every tile session from placement on (run record 18).

``SIGNOFF FAIL rems_trig``: electrical, levels (the tile failed) and record
(``runs/signoff.csv`` held run 13's cell area); slack open on one hold miss::

   fail hold/func/FF: -0.004555 ns (at least 0), scan_in[7] to g_tile[7].u_tile/scan_in
   fail slew/func/SS: 2 pins over; worst u_nbr_exchange/_294_/A 0.3236 ns (at most 0.32)

The scan input lacked 34.9 ps of hold to the 30 ps margin with 104 ps of
setup slack. The delay-cell guard refused the largest cell (4.5 x 32 + 25 =
169 ps) and skipped the path, where a smaller cell would have fitted. The
slew miss is on tile 1's ``ctle_out[14]`` net into the neighbour exchange:
253.6 ps at SS on the detailed route, under the 256 ps that the ECO's 20%
slew margin repairs, and 323.6 ps after the ECO's fresh route.

Fixes taken into run record 18: the guard falls back to the largest cell
that setup can spare (commit 71d1001), and the routed repair works to a 30%
slew margin (commit c691b29).

Not run on this build: the tile's and the top's scan shift, four-state
simulation, flat timing, the coupling bound, the design figures, the strobe
report and the hand-off check.
