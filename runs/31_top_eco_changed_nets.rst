Top ECO: only the changed nets routed again
============================================

The routed ECO of release 1.2 holds the wires of every clock net whose pins it
did not change, and routes every other signal net again in detail along its
guides (run records 23 and 26). A route of the changed nets alone had failed
on run 22's top (run record 23), in a session whose extraction had dropped the
patch rectangles of every wire (run record 26). This run tries it again on a
database that keeps them, and then sets the routed hold margin from what that
route changes.

How it was run
--------------

Every attempt ran ``eco_top.tcl`` by hand, with the make's command, on run
record 29's routed top (``route.odb``, ``route.def`` and ``route.spef`` of
digest ``route`` 3088bdfe, which run record 30 repeats) and its tile views,
in scratch clones of 1fe9180 with the change, at 4 threads (attempt 1) and 6
threads (the others), beside run record 30's build. The repair before the
route is the same in attempts 1 to 4 and in run records 29 and 30 (754 delay
cells, 61 buffers, 3 hold buffers). Attempt 1 wrote the router's violations
after every pass (``-drc_report_iter_step 1``). Attempts 4 and 5 were taken
through the Vt swap, the final stage, ``report_top.tcl`` at SS, TT and FF, the
GDS and ``signoff run`` on the top, each in its own folder. The first sign-off
of attempt 4 found no synthesis netlist and no routing abstract of the tile
in its folder (size, equivalence, macros, gate simulation and record), and
those five checks passed in a second run once the files of run record 29's
build were copied in.

Attempts
--------

=========================================  ========================================================
Route                                      Outcome
=========================================  ========================================================
1. The 1,612 changed nets routed, every    2,295 violations after the first pass, 55 after the
other signal net's wires kept as           second. In the third the router ripped up a kept net
ordinary wires, clock nets held            beside a violation and stopped on ``DRT-1231``
2. The changed nets routed, every other    807, 85, 30, 14 and 14 violations after the first five
net held                                   passes, stopped by hand in the sixth. 10 of the 14 lie
                                           between a new net and the held wires, 11 on M2
3. As 2, but a net whose M1 or M2 wire or  1,530, 199, 116, 14 and 0 violations
``VIA12`` or ``VIA23`` lies within 0.3 um
of a new or changed cell is routed again
too (1,349 nets)
4. Attempt 3 as committed                  The same database as attempt 3 (``eco`` 4ef4e498)
5. As 4, routed hold margin 18 ps          1,850, 221, 141, 20, 1, 1 and 0 violations
=========================================  ========================================================

The first attempt's stop:

.. code-block:: text

   [ERROR DRT-1231] Pin u_apb_bridge/held_data\[4\]$_DFFE_PP_/SE does not have access point
   Error: eco_top.tcl, 148 DRT-1231

In the router's source the message comes when none of a pin's access points
lies inside the worker that routes its net. A kept wire meets its pin where
the route stage's session put the access point, and a net routed in this
session meets its pins at this session's points. The exact cause at this pin
was not traced. Holding a net takes it out of the router's reach, so its pins
are never read again, and attempt 2 did not raise it. Its last violations sat
where a held M2 wire crossed a new or moved cell, whose pins need the M2 tracks
above them, while only the new net could move. Attempt 3 routes those nets
again too. The reach of 0.3 um covers M2's end-of-line keep-out and about two
tracks either side of a cell.

The committed route, on the same ``route.odb``:

.. code-block:: text

   eco route: 1612 nets changed pins (0 clock), 818 new or changed cells, 1349 nets over them
   eco route: 2961 nets to route, 17318 nets held (325 clock)
   eco route: global route 0 s, detailed route 1853 s, 0 violations
   eco held wires: 325 of 325 clock nets kept their pins; 17318 nets held, 0 of them changed
   eco patches: 36606 in the route's nets, 37474 after the ECO; 33353 on the held nets, 0 nets changed
   eco routed at ss: setup 60.1 ps, hold 37.0 ps
   eco routed at ff: setup 259.4 ps, hold 14.9 ps
   eco route change, hold at ss: 3610 endpoints, worst loss 8.1 ps (u_input_stage/tile_smp[314]$_DFF_P_/D, +75.7 to +67.6 ps), 0 lose over 10 ps, 1% over 3.2 ps
   eco route change, hold at ff: 4290 endpoints, worst loss 17.2 ps (sym_data[23], +84.5 to +67.4 ps), 1 lose over 10 ps, 1% over 2.8 ps

The router still works through the whole die in its first pass (59 to 72
minutes of CPU time in every attempt, 70 in run record 29's route of every
signal net), so the ECO takes as long as before. What it gains is that 85% of the nets keep their wires and
patches, which the stage now checks for every held net, not only the clock
nets.

Routed hold margin
------------------

Routed again alone, the changed nets took up to 17.2 ps of hold at FF, at the
output ``sym_data[23]``, against 16.4 ps there in the route of every signal
net (run record 30). Elsewhere they took less: at SS at most 8.1 ps (13.1 ps),
and 1% of the endpoints at FF lost over 2.8 ps (3.1 ps). The loss that is left
is in the new nets, which the repair reads as short. Following the rule of run
record 23 (the largest loss measured, rounded up), the routed hold margin
becomes 18 ps, and attempt 5 repaired to it.

Results
-------

=========================================  ======================  ======================  ======================
Figure                                     Run record 30 (every    Attempt 4 (margin 16)   Attempt 5 (margin 18)
                                           signal net)
=========================================  ======================  ======================  ======================
ECO's delay cells and hold buffers         754 and 3               754 and 3               1,164 and 6
Nets routed again / held                   19,954 / 325            2,961 / 17,318          3,897 / 16,795
Held nets changed, patches held            0 of 325, 2,350         0 of 17,318, 33,353     0 of 16,795, 32,728
Detailed route (threads)                   1,357 s (8)             1,853 s (6)             2,050 s (6)
Worst hold loss at FF / SS                 16.4 / 13.1 ps          17.2 / 8.1 ps           16.0 / 7.5 ps
Final top: setup SS, hold FF               +55.7, +15.2 ps         +60.1, +14.9 ps         +56.5, +17.2 ps
Tiles' clock pins at SS                    300.2 to 306.0 ps       302.4 to 307.4 ps       302.6 to 307.5 ps
Port registers SS / TT / FF                14.4 / 12.6 / 11.8 ps   14.3 / 11.5 / 10.9 ps   14.5 / 11.4 / 10.8 ps
Top's sign-off                             PASS (30, lock          PASS (29 in two runs,   PASS (29, lock not
                                           included)               lock not applicable)    applicable)
Cell area, power (sign-off)                2,863 um2, 134.55 mW    2,863 um2, 134.55 mW    2,887 um2, 134.64 mW
Delay cells in the final top               2,771, 0.60 mW          2,771, 0.60 mW          3,184, 0.70 mW
Port skew at SS, clock slew at TT          13.5 ps, 36.2 ps        not read                14.1 ps, 37.1 ps
=========================================  ======================  ======================  ======================

The tiles' clock pins move by up to 2.2 ps although every clock wire and
clock cell stays as it was. What changed around them is the signal wiring
beside the clock nets, whose coupling the extraction counts. That is the
likely cause, and it was not traced further.

What was not run: attempts 4 and 5 are not a build of the make (their tile,
placed top and route are run record 29's, equal to run record 30's, taken by
hand), they ran at 6
threads where the make runs the ECO at 8, and the make's own steps (scan
shift, flat timing, coupling bound and the rest) were not run on them. A
release of main's flow needs one clean ``make signoff``.
