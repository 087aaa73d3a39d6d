Release 1.4.1: shift constraints that leave every clock gate open
==================================================================

Release 1.4's layout, built again on an empty build folder on a new machine,
signed off at both levels with the shift constraints mended. Until commit
1f5f52e both levels' ``LEVEL_shift.sdc`` held ``scan_en`` at 1 on its port.
The value reached the SE pin of every ``ICGx1_ASAP7_75t_L``, where it makes
the condition of the gate's falling arc, ``(ENA) + (!ENA * SE)``, true, and
OpenSTA then turns off the gate's rising arc: with the kit's cells every
register behind a gate was unclocked in shift. Commit 1f5f52e holds the SE
pins of the ``SDF*`` cells at 1 instead and leaves the gates' test enables
free. No layout stage reads the shift constraints, so the layout is release
1.4's.

How it was built
----------------

In ``/work/main`` at 1f5f52e, on an empty build folder (a link to a new,
empty folder under ``/var/cache``): ``make tile-gds views THREADS=8
ROUTE_THREADS=8`` (14:30 to 15:12 UTC), then ``make top-gds THREADS=8
ROUTE_THREADS=8`` (15:12 to 16:22 UTC; the top's synthesis ran beside the
tile at 14:37). Every stage digest equals run record 36's: tile ``route``
eba2d5d2 and ``final`` e12a98bd; top ``global_place`` 9b0d5fc7, ``placed``
48d5ae6c, ``cts`` 755fa565, ``global_route`` 5433e693, ``route`` 3088bdfe,
``eco`` 6f6dcdd7, ``vt_swap`` 6f6dcdd7 and ``final`` 2319ed58.

Between 1f5f52e and a13d7e6 only ``runs/signoff.csv`` (the tile's timed
endpoints, 4,544 to 4,548, written by ``signoff run signoff/rems_tile.toml
--only timing --record``) and ``flow/scripts/report_untimed.tcl`` (a report,
below) were added. The sign-off runs and own steps below were made at
a13d7e6 and, after CI failed on the shift constraints of the synthesized
top, again at 3249782, which is release 1.4.1, all on this build.

Endpoints without a check in shift
----------------------------------

Two views of the same databases and SPEF (the sign-off's ``parasitics/``):

* The sign-off's own timing (``timing/shift/CORNER/sta.tsv`` of each run).
  The sign-off reads the sequential cells from a copy of the kit's files in
  which it drops the condition of the gate's falling arc, so it timed the
  gated registers in shift before the mend too. ``signoff run ... --only
  timing`` at 80657fd (before the mend, in a second worktree on the same
  build) and the runs at a13d7e6 give the same slack, to the last digit, at
  every endpoint that both time, at SS and FF: 4,544 setup and hold
  endpoints in the tile's shift mode and 16,700 in the top's. After the mend
  each level has the SE pins of its clock gates in addition, timed from ``scan_en``: 4 in
  the tile (setup +4,571.4 ps at SS, hold +140.0 ps at FF) and 16 in the top
  (setup +3,283.1 ps at SS, hold +139.7 ps at FF). The figure
  ``timed_endpoints`` went from 4,544 to 4,548 and from 16,310 to
  16,326.
* OpenSTA with the kit's Liberty files, as the flow's sessions, the hand-off
  views and a chip team's timer read them (``flow/scripts/report_untimed.tcl``,
  one corner a session, on the final database with the sign-off's SPEF):

.. code-block:: text

   level      SDC      corner  endpoints without a check
   rems_tile  before   SS, FF  280 SI pins: 253 in the register file, 27 of other flip-flops
   rems_tile  mended   SS, FF  0
   rems_trig  before   SS, FF  2,467: 2,052 configuration and tap pins of the tiles, 409 SI pins,
                               4 D pins of u_lms_update/local_* and the two reset synchronizers' first flip-flops
   rems_trig  mended   SS, FF  2: u_core_reset_sync/first/D and u_apb_reset_sync/first/D
   rems_trig  func     SS      2: the same two

The two that are left have no clocked check by design in either mode: their
inputs ``rst_n`` and ``presetn`` are bounded by ``set_max_delay
-ignore_clock_latency`` of one period of their own clock, and their hold
check is dropped (Rems-TRIG integration notes, What the timing views leave
out). Every other endpoint that had no check before the mend has one after
it, with these worst slacks:

.. code-block:: text

   untimed rems_tile ss: worst setup slack of the listed endpoints 9730.7 ps at corr_out[2]$_DFF_P_/SI
   untimed rems_tile ff: worst hold slack of the listed endpoints 14.1 ps at regfile/entries[251]$_DFF_P_/SI
   untimed rems_trig ss: worst setup slack of the listed endpoints 9169.9 ps at g_tile[6].u_tile/cfg_level[35]
   untimed rems_trig ff: worst hold slack of the listed endpoints 9.7 ps at u_lms_update/g_acc[2].value[1]$_SDFF_PP0_/SI

The top's worst is the functional mode's worst hold path (run record 36,
Worst paths), a chain link into the LMS's gated accumulators. The tile's is
0.8 ps above the tile's worst hold; the sign-off gives +14.07 ps at that
endpoint in shift, as this report does.

Sign-off
--------

First at a13d7e6 on this build, each run with its own output folder:

* ``signoff run signoff/rems_tile.toml -j 4 --out build/signoff/rems_tile``
  (15:25 to 15:40 UTC; started on the working tree whose content a13d7e6
  then committed, the recorded tile row included) and ``signoff run
  signoff/rems_tile.toml --release -j 4 --out
  build/signoff/rems_tile_release`` (15:46 to 16:00 UTC);
* ``signoff run signoff/rems_trig.toml -D tile_views=build/rems_tile/views
  -j 6 --out build/signoff/rems_trig`` and the same with ``--release`` into
  ``build/signoff/rems_trig_release``, side by side (16:22 to 16:53 UTC).

.. code-block:: text

   SIGNOFF PASS rems_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.040606 hold_slack_ns=0.013327 timed_endpoints=4548 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rems_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
   PASS  clocks       16 of 16 items passed, 484 s
   PASS  constrained  19 of 19 items passed, 485 s
   PASS  exceptions   3 of 3 items passed, 485 s
   PASS  sdc          21 of 21 items passed, 486 s
   PASS  drc          3 of 3 items passed, 1817 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=2821.8 wire_length_um=5.6979e+05 power_mw=134.44 period_ns=0.903 setup_slack_ns=0.072872 hold_slack_ns=0.0097 timed_endpoints=16326 exceptions=11 excepted_endpoints=2334 max_delays_ns=27.258
   SIGNOFF PASS rems_trig: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rems_trig: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

Every figure but ``timed_endpoints`` equals release 1.4's. The top's
``timed_endpoints`` (16,326) lies within the record's 2% of the 16,310 that
``runs/signoff.csv`` holds from release 1.4, so that row was left as it
stands. The clocks check times the port registers of the shift mode as
before (1,323 on ``clk`` and 81 on ``pclk`` at the top, 294 in the tile).

CI on a fresh clone of bf3626d (the documents of these runs) then failed in
``make ci-early-top``, the early check of the top on its synthesized
netlist, which has no scan flip-flop yet: the case value matched no pin, and
the exceptions check gave ``1 of 11 exceptions match no path in any mode:
set_case_analysis at flow/constraints/rems_trig_shift.sdc:15``. Commit
3249782 sets the case value only where the netlist holds ``SDF*`` cells, in
both levels' files; ``make ci-early-top`` then passed (exceptions 3 of 3).
On a scan-inserted netlist the files hold the same pins as before.

The four runs were made again at 3249782, side by side on the same
databases (from 17:17 UTC; tile at ``-j 3``, top at ``-j 4``). The tile's
two are release 1.4.1's; the top's two failed:

.. code-block:: text

   SIGNOFF PASS rems_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rems_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF FAIL rems_trig (not signed off): 28 passed; failed: levels, record; ...
           fail rems_tile: no run of its own has judged this GDS; see 'signoff help levels'
           fail power_mw: 22.408, recorded as 134.44 (within 2.69)

Both failed on the same two checks: started beside the tile's run, they
read the tile's output folder while that run had emptied it, so the levels
check found no tile run and the power check counted the twelve tiles without
their power. The two top runs were made again once the tile's runs had ended
(18:01 to 18:31 UTC, ``-j 5`` each), and these are release 1.4.1's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1828 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=2821.8 wire_length_um=5.6979e+05 power_mw=134.44 period_ns=0.903 setup_slack_ns=0.072872 hold_slack_ns=0.0097 timed_endpoints=16326 exceptions=11 excepted_endpoints=2334 max_delays_ns=27.258
   SIGNOFF PASS rems_trig: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rems_trig: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

Against the ``--only timing`` runs before the mend, the shift mode's slacks
of these runs are again unchanged at every endpoint, at SS and FF, with the
clock gates' 4 and 16 SE pins added, and ``report_untimed.tcl`` with the
files of 3249782 gives the lists and worst slacks above.

Own steps
---------

The steps of ``make signoff`` for the two levels, each by its own make target
on this build (``make signoff`` itself also builds and signs off release
1.5's ECO top, which is not part of this release). All passed at a13d7e6.
At 3249782 every step was run again but three: ``report_tile`` was up to
date, and ``report_top`` and ``eco_patch_fault`` were not run, because their
targets depend on the top's stage databases, whose make stamps list
``rems_trig_shift.sdc`` (no stage reads it), so make would have run the top's
stages again. Their inputs (the final and routed databases, the functional
constraints and their scripts) are unchanged since a13d7e6.

.. code-block:: text

   step                   a13d7e6        3249782
   four_state             pass   112 s   pass   100 s
   four_state_fault       pass   109 s   pass    99 s
   floorplan_tile         pass           pass
   floorplan_top          pass           pass
   scan_shift_tile        pass    45 s   pass    55 s
   scan_shift_tile_fault  pass     2 s   pass
   report_tile            pass    27 s   up to date
   report_top             pass    48 s   not run
   strobe_report          pass    30 s   pass    27 s
   strobe_report_fault    pass    52 s   pass    48 s
   eco_patch_fault        pass    13 s   not run
   flat_timing            pass   324 s   pass   136 s   (FLAT_JOBS=4 at 3249782)
   coupling_bound         pass    79 s   pass    66 s
   design_figures         pass    70 s   pass    49 s
   flat_timing_fault      pass   327 s   pass   271 s
   coupling_bound_fault   pass           pass
   design_figures_fault   pass    18 s   pass    15 s
   handoff                pass   595 s   pass   478 s
   handoff_fault          pass    38 s   pass    30 s
   scan_shift_top         pass  1536 s   pass  1425 s   (16 chains, 15,737 flip-flops)

The hand-off at 3249782 ran as ``make
/var/cache/rems-trig/build/handoff/work/rems_tile.check
/var/cache/rems-trig/build/handoff/work/rems_trig.check
HANDOFF_BUILD=/var/cache/rems-trig/build
HANDOFF_OUT=/var/cache/rems-trig/build/handoff``, the build folder named by its
own path, so that make reads the final databases as they stand and does not
run the top's stages again; at a13d7e6 it ran as ``make
build/handoff/work/rems_tile.check build/handoff/work/rems_trig.check``
(``make handoff`` also writes release 1.5's ECO views, which need the ECO
build).

Flat timing now reads the kit's sequential Liberty files as shipped (it
edited a copy of them before, to work round the same arc). Both netlists
with both SPEF files, in both modes, at 3249782 (the same lines at
a13d7e6):

.. code-block:: text

   flat SS func: setup WNS 40.6 ps, TNS 0.0 ps, 0 failing endpoints of 32287
   flat SS func: hold WNS 28.8 ps, TNS 0.0 ps, 0 failing endpoints of 31885
   flat SS shift: setup WNS 3170.4 ps, TNS 0.0 ps, 0 failing endpoints of 32351
   flat SS shift: hold WNS 28.8 ps, TNS 0.0 ps, 0 failing endpoints of 31949
   flat FF func: setup WNS 252.6 ps, TNS 0.0 ps, 0 failing endpoints of 32287
   flat FF func: hold WNS 9.7 ps, TNS 0.0 ps, 0 failing endpoints of 31885
   flat FF shift: setup WNS 3667.4 ps, TNS 0.0 ps, 0 failing endpoints of 32351
   flat FF shift: hold WNS 9.7 ps, TNS 0.0 ps, 0 failing endpoints of 31949
   flat SS shift: setup across a tile edge: 3170.4 ps, from scan_en to g_tile[5].u_tile/regfile/word[0].gate/gate/SE
   flat FF shift: hold inside the top: 9.7 ps, from u_lms_update/g_acc[3].value[4]$_SDFF_PP0_/QN to u_lms_update/g_acc[2].value[1]$_SDFF_PP0_/SI
   flat FF shift: 2 endpoints without a check: u_apb_reset_sync/first$_DFF_P_/D, u_core_reset_sync/first$_DFF_P_/D

The hand-off views were written again from the constraints of 3249782, and
their check read each mode's SDC back onto the netlist and SPEF and gave the
database's figures (``check LEVEL MODE`` lines, the same at a13d7e6):

.. code-block:: text

   check rems_tile func: setup_ss 40.61 hold_ff 13.33 unconstrained 0
   check rems_tile shift: setup_ss 3721.19 hold_ff 13.33 unconstrained 0
   check rems_trig func: setup_ss 72.87 hold_ff 9.70 unconstrained 2
   check rems_trig shift: setup_ss 3281.38 hold_ff 9.70 unconstrained 2

``rems_tile_shift.sdc`` now holds 1,133 case values (one for each scan
flip-flop's SE pin) and ``rems_trig_shift.sdc`` 2,141 (the top's own scan
flip-flops); neither holds one on ``scan_en``. The coupling bound (setup
inside the tile +21.3 ps at SS), the design figures (SLVT 2.5% in the tile,
0.0% at the top, 2.3% for the whole design) and the final reports of both
levels equal release 1.4's.

Not done
--------

* No clean ``make signoff`` at one commit: the build was made at 1f5f52e by
  ``make tile-gds views`` and ``make top-gds``, and the sign-off runs and
  own steps were run one by one on it, at a13d7e6 and again at 3249782.
  ``make signoff`` also runs release 1.5's ECO steps, which fail as run
  record 38 records.
* At 3249782, ``report_top`` and ``eco_patch_fault`` were not run and
  ``report_tile`` was up to date (above); they passed at a13d7e6.
* The top's stages list ``rems_trig_shift.sdc`` in their make stamps though
  none reads it, so on this build a later ``make top-gds`` runs every top
  stage again (with the same digests, as no stage reads the file).
* The top's ``timed_endpoints`` row of ``runs/signoff.csv`` still holds
  release 1.4's 16,310.
* Release 1.5's ECO top was not built again; its configuration reads the
  mended ``rems_trig_shift.sdc`` from now on.
