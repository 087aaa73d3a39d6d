make signoff from a clean checkout of the third pass
====================================================

``make signoff THREADS=8 ROUTE_THREADS=8`` ran with an empty HOME on a clean
clone of commit 4224b80, the flow of run record 13 (later commits change only
records and documents). It rebuilt both levels to GDS and ran every step; it
is the first such run that reached the end since the top was routed.

A clean clone of dc35c5a had been started first at the same thread count.
Its tile matched the working build's, and its top reached global route with
the second pass's figures (-73.7 ps setup, -19.0 ps hold); it was stopped in
the top's detailed route when the third pass's flow was committed.

Steps
-----

::

   signoff: tile_gds             pass
   signoff: tile_views           pass
   signoff: top_gds              pass
   signoff: signoff_tile         pass
   signoff: signoff_top          open
   signoff: scan_shift_tile      pass
   signoff: scan_shift_top       pass
   signoff: four_state           pass
   signoff: flat_timing          FAIL
   signoff: design_figures       pass
   signoff: floorplan_tile       pass
   signoff: floorplan_top        pass
   signoff: flat_timing_fault    pass
   signoff: design_figures_fault pass
   signoff: four_state_fault     pass
   signoff: scan_shift_tile_fault pass
   signoff: FAIL, 1 of 16 steps failed, logs in build/signoff/steps

Times: the tile's stages to its views 43 minutes, the top's stages to GDS
1 hour 44 minutes (the top's detailed route 36 minutes, no violation; the
ECO's route no violation), then both sign-off runs and the own checks, 1 hour 20 minutes;
3 hours 47 minutes in all, beside other runs on the same 15 cores.

Results
-------

``SIGNOFF PASS rems_tile: 26 passed`` (the lock check was not applicable in
the clone, which has no locked limits beside it).

``SIGNOFF OPEN rems_trig (not signed off): 26 passed; open: slack, clocks,
record``. The clone held the pending list of run 12, under which these misses
fall; with the list of run 13 they would fail:

- setup -61.3 ps at SS, 7 of 7,462 endpoints: the core reset synchronizer
  through the commit logic into the trigger's pattern clock gate;
- hold -10.6 ps at FF (9 endpoints), -9.5 ps at TT and -5.1 ps at SS: the
  shift path ``u_lms_update/g_acc[3].value[3]`` to ``g_acc[5].value[4]/SI``;
- port skew 45.8 ps at SS, 46.6 ps at TT and 46.8 ps at FF against 45.2 ps,
  the trigger's count registers;
- the record: cell area, exceptions, excepted endpoints and the longest bound
  against the run table of run 10 that the clone held. Against run 13's table
  setup would miss it too (-61.3 ps against +1.6 ps).

Flat timing failed in all four sessions: setup -61.3 ps at SS (the same
trigger path), hold -5.1 ps at SS and -10.6 ps at FF (the same shift path).
The design figures passed (SLVT 0.8% of 241,270 cells, 0.9% in the tile), as
did the scan shift at both levels, the four-state simulation, the floorplan
checks and every bad-input case.

Static drop VSS 1.519% and VDD 1.424%, power 135.5 mW, DRC (258 rules),
routing, LVS, equivalence, crossings, bench, coverage, mutants and the
gate-level simulation pass.

Why this top differs from run 13's
----------------------------------

The tile's clock tree stage mirrored 6,186 cells in its last detailed
placement against 6,185 in the working build; every earlier tile database was
identical. The tile's views then gave 143.36 ps of insertion delay at SS
instead of 142.93 ps, and the top built on them came out at -59.1 ps after its
tree (run 13: -1.3 ps), -103.2 ps at global route
(-16.2 ps) and -85.7 ps routed and extracted (-9.1 ps). So one commit gives
tops whose setup differs by 60 ps, and the figures in ``runs/signoff.csv`` are
not reproduced by a clean build. The source of the tile's difference has not
been found. The difference shows on the trigger's commit path, which crosses
the die in one cycle: at sign-off the reset synchronizer's leaf buffer
(BUFx8, 93.5 ps) clocks it at 734 ps at SS, 91 ps after the mean of the top's
port registers, with no balance buffer on that branch.
