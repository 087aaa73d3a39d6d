Clean build: slew-indexed tile views and a 40 ps tile margin
=============================================================

This run closes two items that run 20 left: the tile's view was kinder than
flat timing at some pins, and the margin of the tile's routed Vt swap did not
cover the coupling bound (run record 21 gave it +5.7 ps at a margin of 30 ps).

How it was built
----------------

``make signoff THREADS=8 ROUTE_THREADS=8`` in a fresh clone with no build
folder (``/var/cache`` folder ``clone24``), started at 41fce95. The clone was
pulled forward three times, each time before any stage whose inputs the new
commits change had run:

- to 9d1f2a0 (views as tables) while its tile stood at ``vt_apply``, the make
  paused, ahead of the tile's views;
- to e5b0c2e (margin 40 ps) during the top's global placement, the make
  stopped and started again: the tile reran from its Vt swap, the top from
  its first stage whose inputs changed;
- to 2658e9a and af50db9 (recorded figures), and the make started once more
  from the beginning of ``make signoff``, which reran only the sign-off steps.

The tile's stages ``floorplan`` to ``eco`` gave run 20's digests, as in run 21.
Every stage reruns when the content of its inputs changes, so the databases
are those that a clean build of af50db9 gives.

Changes since run record 21
---------------------------

- The tile's timing views are tables (``flow/scripts/timing_model.tcl``,
  9d1f2a0). See below.
- The tile's routed Vt swap margin is 40 ps (e5b0c2e).
- The hand-off check reads tables of several rows.

The cause of the kinder view
----------------------------

Flat timing of run 20 gave +6.1 ps of setup at SS from ``scan_in[2]`` into
tile 2's register file, where the top's sign-off on the tile views gave
+16.6 ps for the same pin. The paths agree up to the tile's pin (1,317.7 ps on
the view, 1,317.8 ps flat).
Inside the tile the flat path takes 117.7 ps to the register's ``SI`` through a
HB4 hold cell whose input slew is 53 ps, while the view's setup check of
``scan_in`` is one number, 5.2 ps, that ``write_timing_model`` took with
slews of 0: the views' SDC has no driving cell (so that the clock port's
driver is not counted into every arc), and OpenSTA writes each check as a
scalar. On run 20's top the tile's data inputs see 10.6 to 184.4 ps of slew at
SS (``nbr_ctle`` the most) and its clock pins 17.7 to 21.9 ps.

A sweep on the tile (SS, its own extraction) measured what the slews move:

===========================  ===========================================
Slews                        Change of the checks from slews of 0
===========================  ===========================================
data 25 / 50 / 100 / 200 ps  setup up to +7.2 / +15.4 / +30.4 / +55.4 ps
clock 20 / 40 ps             hold up to +4.9 / +8.3 ps, setup -4.6 / -7.8
                             ps at ``scan_in``
clock 20 / 40 ps             clock-to-output of ``corr_out[2]`` +4.9 /
                             +8.2 ps
===========================  ===========================================

A second fault showed up on the way out of the tiles: the written
clock-to-output arcs are the late path with the late derate, and one table
serves the top's late and early paths. At SS the view put ``sym_out[2]`` of
tile 6 at 258.4 ps after the tile's clock pin on the top's early path, flat
timing at 234.8 ps, so hold into ``u_decoded_output/sym_data[26]`` read
+73.9 ps on the view and +51.5 ps flat. Without derates the tile's own late
and early paths to that pin differ by 14.5 ps.

While measuring the arcs, OpenSTA kept a net's reduced parasitics after
``set_load`` changed its port's load: the delay at 1.44 fF came out as at the
SDC's 5 fF, and the table was flat at the light loads. Reading the SPEF again
after each change of load gave smooth tables.

The fix
-------

Each input check is now a table over the clock pin's slew (0, 20, 40, 80 ps)
and the input's slew (0, 25, 50, 100, 200, 320 ps), each point the written
check plus the slack that the derates and the slews take from the pin's path.
Each clock-to-output delay is a table over the clock slew and the load,
measured without derates: the late paths in the SS view, the early paths in
the TT and FF views. The TT and FF views thus read hold as the netlist gives
it and the SS view setup, and the other check of each corner reads the tile
kinder by the late-to-early spread; flat timing times both. Output transitions
and the clock insertion arcs stay as written. The top's own hand-off view
keeps the scalar form: measured the same way, its 700 inputs and 665 arcs
would add about 25 minutes a corner.

On run 20's routed top with the new tile views (own OpenSTA sessions on the
sign-off's top netlist and SPEF):

================================================  ========  ========  ======
Path                                              Old view  New view  Flat
================================================  ========  ========  ======
setup at SS, ``scan_in[2]`` into tile 2           +16.6     +7.5      +6.1
hold at FF, tile 6 ``sym_out[2]`` to              >= +30.5  +19.3     +17.8
``sym_data[26]``
hold at SS, the same path (late arcs at SS)       +73.9     +67.7     +51.5
================================================  ========  ========  ======

The new views are within 1.5 ps of flat timing on the two paths where they
bind, but still 1.4 and 1.5 ps kinder. Interpolation in the tables and the
split of the tile's output net between the levels are the likely causes; they
were not traced. Each tile model takes about 3 minutes a corner (27 s
before).

The tile
--------

===============================  ====================  =====================
Figure                           Run 21 (margin 30)    This run (margin 40)
===============================  ====================  =====================
Cells to SLVT in the routed      139                   262
swap
Setup at SS / hold at FF         +30.0 / +13.3 ps      +40.6 / +13.3 ps
SLVT share                       1.9% (353 cells)      2.5% (476 cells)
Power (sign-off, TT)             9.32 mW               9.34 mW
===============================  ====================  =====================

The top
-------

The top was built anew on the new views, from its global placement on.

===============================  ====================  =====================
Stage                            Run 20                This run
===============================  ====================  =====================
Top clock tree (placement        +52.9 / +8.0 ps       +51.5 / +8.1 ps
estimates), setup / hold
Top global route                 +28.8 / +7.6 ps,      +36.4 / +8.1 ps,
                                 0 overflow            0 overflow
Top detailed route               0 violations (33      0 violations (33 min)
                                 min)
Before the ECO, setup SS / hold  +35.6 / -0.0 ps       +29.0 / +3.9 ps
FF
ECO                              2,858 delay cells     2,830 delay cells (37
                                                       min)
Leaves at SS around the mean,    -22.5 to +50.1 ps     -20.2 to +49.3 ps
after the routed balance
Routed Vt swap                   +15.4 ps, 5 cells     -30.8 -> +11.0 ps, 7
                                                       cells
Routed top, hold SS / FF         +37.0 / +9.9 ps       +46.6 / +13.0 ps
===============================  ====================  =====================

Stage digests
-------------

=============  ==================  ==================
Stage          Tile                Top
=============  ==================  ==================
floorplan      4b7b030d2c89d4ae    b0fcc97f18ad3cd9
pdn            b74bbd8692159b29    2979fd798dc6d859
scan           75c5ba414a13f8fb    99531cf61585204f
global_place   624cc67b7cc013fe    53b24f6e7e7f40d5
placed         6a126cf6277edfab    e52f70a03287bf05
grid           f09c710cc3d448d1
cts            90ccae8ec1129217    68fd6965794ece64
global_route   3a0260fd5512e834    bf08d92293201688
route          eba2d5d2e9537add    e1d8eff113d1b5b3
eco            412f9a0ab894b003    e4316cfd732e0053
vt_swap        3e89d40772586edd    d8036c340cba1bfb
final          e12a98bdd597748c    f25f7b8b6ecc0210
=============  ==================  ==================

The top's floorplan, grid and scan stages keep run 20's digests, since the
tile's LEF did not change.

Results
-------

- ``signoff run``: SIGNOFF PASS rems_tile (27 passed) and SIGNOFF PASS
  rems_trig (29 passed). Top: setup +12.3 ps at SS, hold +13.0 ps at FF,
  port-register skew 32.0 ps against 45.2 ps (19.7 ps in run 20), clock slew
  33.1 ps at TT, drop 1.392% (VDD) and 1.576% (VSS) against 2%, 136.4 mW,
  22,324 cells, 3,133.5 um2. Tile: setup +40.6 ps, hold +13.3 ps, drop
  0.109% / 0.148%, 9.34 mW.
- ``signoff run --release`` on the same databases (own output folders):
  SIGNOFF PASS rems_tile and SIGNOFF PASS rems_trig. This is release 1.1.
- Every one of ``make signoff``'s 22 steps passed: both sign-off runs, the
  hand-off (its check reads 60 clock tables of the tile at SS and FF, none
  slower at FF) and its fault case, scan shift at both levels (chain lengths
  as in run 20), four-state, the floorplan checks, the strobe report (worst
  +80.6 ps setup at SS and +31.4 ps hold at FF, ``step_copy_out``) and every
  fault case.
- Flat timing: setup +11.1 ps at SS (``scan_in[7]`` into tile 7's register
  file), hold +13.0 ps at FF; across a tile edge the worst hold at FF is
  +16.8 ps (tile 10's ``ctle`` output into ``u_nbr_exchange``).
- Coupling bound: 833.6 fF on 1,467 tile nets. Setup inside the tile goes
  from +40.6 to +21.2 ps at SS (``read_addr[55]`` into
  ``ffe[1].equalizer/partial_q[98]``), hold at FF from +13.3 to +12.2 ps.
- Design figures: SLVT 2.5% in the tile, 7 cells in the top, 2.3% over the
  design of 247,744 cells; ``clk`` insertion at SS 474.7 to 657.9 ps (mean
  622.9 ps), the tiles' clock pins 474.7 to 513.4 ps.
- The top's hand-off model (scalar) gives ``smp_data`` setup -387.4 to
  -242.1 ps and hold 393.0 to 513.4 ps at SS, and ``sym_data`` up to 831.1 ps
  clock-to-output at the lightest load.

The port-register skew grew from 19.7 to 32.0 ps with the rebuilt top, inside
its limit; the worst register is ``u_input_stage/tile_smp[154]``. Class 3's
designed trunk, which would set that spread by construction, is still not
built.
