make signoff from a clean checkout, after the top was routed
============================================================

``make signoff`` ran twice in this session on clean clones with an empty HOME.
Neither reached the top's sign-off run.

Commit aa689d1, 8 threads
-------------------------

::

   signoff: tile_gds             pass
   signoff: tile_views           pass
   signoff: top_gds              FAIL
   signoff: signoff_tile         pass
   signoff: signoff_top          FAIL, not run as top_gds failed
   signoff: scan_shift_tile      pass
   signoff: scan_shift_top       FAIL, not run as top_gds failed
   signoff: four_state           pass
   signoff: flat_timing          FAIL
   signoff: design_figures       FAIL
   signoff: floorplan_tile       pass
   signoff: floorplan_top        FAIL, not run as top_gds failed
   signoff: flat_timing_fault    FAIL
   signoff: design_figures_fault FAIL
   signoff: four_state_fault     pass
   signoff: scan_shift_tile_fault pass
   signoff: FAIL, 8 of 16 steps failed, logs in build/signoff/steps

The tile was rebuilt to GDS and gave ``SIGNOFF PASS rems_tile: 26 passed``.
The top's global route stopped in its second repair pass (67 minutes into the
whole run)::

   [ERROR STA-2201] get_property -object_type must be specified with object name argument.
   Error: global_route_top.tcl, 43 STA-2201

``delay_short_paths`` read the setup slack through a pin with ``get_property``
on whatever ``find_timing_paths`` returned, which fails when it returns no path
or paths of several groups. The working build had never met such a pin. Commit
a55d285 takes the least slack of the paths found, and none when there are none.
The steps that read the top then failed for want of it; none of them is a pass.

Commit a55d285, 6 threads
-------------------------

The tile was rebuilt to GDS and its views written (6 threads, where the tile of
run 06 was routed at 8, so its layout differs). The top then went through
global route without overflow (setup -95.8 ps, hold -12.3 ps, TNS -1,155 ps at
that stage). Its detailed route did not converge: after 3 hours and 37 minutes
it still had 913 violations and had gone back up to 5,637 and 2,440 in later
passes. The run was stopped by hand at the end of the session, before the
tile's and the top's sign-off runs and the own checks. The same commit's top,
built on the tile of run 06 in the working build, routed without a violation in
42 minutes (run record 12), so the difference lies in the rebuilt tile's views
and the top built on them; it has not been studied.
