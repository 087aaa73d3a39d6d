Top, fourth pass: registered strobes, derated tile views, routed hold margin
==========================================================================

Both levels were built from commit 0791b18 at 8 threads. The tile is the
one of run record 15 (its stage digests equal those of the clean clones),
and the top was built in the working build on it. A clean clone of the same
commit (``make signoff THREADS=8 ROUTE_THREADS=8`` with an empty HOME) built
the same top beside it, and every top stage digest up to the global route was
equal to the working build's when this record was written (see Repeatability
below). The sign-off runs were made on the working build from a checkout of
0791b18 with ``--record``.

Changes since run record 13
---------------------------

- RTL (commit a46afd3): the register bank registers the TAP_k, commit and
  disarm strobes, the LMS and the trigger take the core reset through a
  register of their own, and the decoded-symbol registers lose their reset.
  The commit path into the trigger's pattern clock gate had missed setup by
  47.9 and 61.3 ps in runs 12 and 14.
- Tile views (commit 35a812c): each input's setup and hold value carries the
  5% OCV, which write_timing_model left out. On this tile the raise was
  +10.6 to +16.6 ps for setup at SS and +6.7 to +9.5 ps for hold at FF.
- Top ECO: hold is repaired to a 30 ps margin on the routed database.
- Tile: hold margin 14 ps, Vt swap on the routed database to 20 ps of setup
  slack, no cell mirroring (run record 15).
- The top's SDC counts the port budgets from its own registers in flat
  timing too (commit e26005d).

Figures
-------

=========================  ========================  ==========================
Stage                      Run 13                    This run
=========================  ========================  ==========================
Clock tree, setup / hold   -1.3 / +7.4 ps            +2.6 / +7.9 ps
Leaves at SS after the     not recorded              -31.3 to +49.2 ps around
balance                                              the mean (216 buffers)
Global route, setup / hold -16.2 / -5.3 ps           +2.3 / -11.0 ps, 0 overflow
Detailed route             0 violations              0 violations (47 min)
Before the ECO             -9.1 / -1.6 ps            +10.5 / -16.0 ps
ECO                        88 delay cells            3,465 delay cells, leaves
                                                     -54.4 to +42.9 ps
Sign-off setup at SS       +1.6 ps                   -22.2 ps (5 endpoints)
Sign-off hold at FF        -16.7 ps                  +15.8 ps
Cell area                  2,995.4 um2               3,204.3 um2
=========================  ========================  ==========================

The figures before sign-off come from the stages' logs (``eco before at
ff: setup 202.2 ps, hold -16.0 ps``). Detailed route and the ECO's route ended
with ``[INFO DRT-0199]   Number of violations = 0.``

The hold miss of run 13 is closed. The ECO repaired hold to 30 ps at FF on its
extracted parasitics, and the sign-off found 15.8 ps after the fresh route, so
the route took 14.2 ps this time (24.7 ps in run 13).

Setup at sign-off missed at five endpoints::

   -22.2 ps  scan_in[13] to u_nbr_exchange/nbr_ctle[30]/SI      (func)
   -19.6 ps  u_lms_update/g_acc[3].value[4] to u_core_bridge/response_data[4]
   -14.5 ps  scan_in[7] to g_tile[7].u_tile                      (func)
    -8.7 ps  u_pattern_trigger/pattern[7] to u_pattern_trigger/hit[21]
    -7.0 ps  u_lms_update/g_acc[3].value[13] to u_core_bridge/response_data[13]

On the worst one the ECO put three delay cells (HB4, HB4, HB2, 330 ps at SS)
between the scan input's buffer and the SI pin, and on the second scan input
two (85 ps). ``delay_short_paths`` checks a load's setup slack before each
cell, but on the extracted parasitics a new cell's net reads as short, so each
of its four rounds saw more setup slack than the route left. The 30 ps margin
with the derated tile views called for 3,465 cells, against 88 in run 13.
The two read paths from the LMS accumulators to the bridge's response cross
half the die and carry two hold buffers each.

Electrical: two pins of ``u_nbr_exchange`` reach 326.8 ps of slew at SS
against 320 ps.

The registered strobes (review row R3-2), from an own extraction of the final
database at SS, with the top's SDC (the worst path of each group):

=====================================================  =========
Path                                                    Slack
=====================================================  =========
commit register to the trigger's pattern clock gate     +201.1 ps
disarm register to ``armed``                            +392.9 ps
TAP_k strobe register to an LMS accumulator gate        +310.6 ps
``CTRL.adapt_en`` to an LMS accumulator gate            +309.7 ps
``CTRL.step`` to an LMS accumulator (no local copy)     +42.4 ps
core reset synchronizer to any load                     +187.2 ps
trigger's reset register, in / out                      +294.8 / +294.9 ps
LMS's reset register, in / out                          +487.1 / +425.0 ps
=====================================================  =========

Sign-off runs
-------------

The tile's run: ``SIGNOFF FAIL rems_tile``, 25 passed, failed: electrical.
Setup +20.2 ps at SS, hold +13.8 ps at FF, 9.26 mW, DRC and LVS pass. The
electrical step failed on slew::

   fail slew/func/SS: 114 pins over; worst regfile/_13436_/A1 0.3869 ns (at most 0.32)

All 114 pins are loads of one register-file net (``regfile/net2490``), driven
by one BUFx24. The net had 55 loads after run 06's global route and 163 in
this build, after the clock tree stage's repair took other buffers out. The
global route's estimate kept its slew under 320 ps, the routed database read
547 ps, and the tile's ECO runs no design repair. An ECO that runs
``repair_design`` on the extracted parasitics was tried on the working build
afterwards (below).

The top's first run was made while the tile's own run was still going, so it
read no tile power and found no finished tile run: its power (24.8 mW) and the
``levels`` step are void, and the top's run was repeated after the tile's.

Repeatability
-------------

The clean clone's top stage digests, compared with the working build's:

=============  =====
Stage          Equal
=============  =====
floorplan      yes
pdn            yes
scan           yes
global_place   yes
placed         yes
cts            yes
global_route   yes
=============  =====

Not finished: the later stages of the clean clone, the top's second sign-off
run (after the tile's), the scan shift through the top's chains (its first run
timed out at 1,800 s on a loaded machine after 2,000 of 2,330 cycles, and the
rerun with 3,600 s), flat timing, the coupling bound, and two trials on the
run's databases: the top's ECO at a 20 ps hold margin, and the tile's ECO with
``repair_design``. The machine was replaced while they ran, so none of them
gave a result and none is counted here.

Next
----

The flow of commit c8fb4d5 takes both findings into the next clean build. The
tile's ECO repairs slew on its extracted parasitics, and the top's ECO makes
one round of delay cells with a setup guard of 4.5 times a cell's listed delay
plus 25 ps, and keeps 25 ps of setup slack in the hold repair. Its hold margin
stays at 30 ps.
