Top ECO: the route's hold loss at the endpoints near the margin
===============================================================

The routed ECO repairs hold to 18 ps at FF, the largest loss that its route
was measured to take, rounded up (run record 31). In run records 32 and 33
that loss was 18.3 ps, 0.3 ps over the margin, at the output
``sym_data[23]``. That endpoint had 84.5 ps before the route, far above the
margin, so its loss says nothing about the endpoints that the margin guards:
those that the repair left just above it. This run measures the loss on
those apart.

How it was run
--------------

``eco_top.tcl`` now also reports, for each hold check, the route's worst loss
and the least slack kept among the endpoints that the repair left under the
margin plus 2 ps and plus 12 ps. The change only reports: the stage was run
by itself, as the make runs it (``ROUTE_THREADS=8``, 8 threads), in a scratch
clone of f5bb3d3 with this change, on release 1.3's routed top (run record
33's ``route.odb``, ``route.def`` and ``route.spef``), 18:12 to 18:37 UTC. Its
database has release 1.3's ``eco`` digest, 1de0843b, so the report changed
nothing else.

.. code-block:: text

   eco routed at ff: setup 259.2 ps, hold 16.2 ps
   eco route change, hold at ff: 4292 endpoints, worst loss 18.3 ps (sym_data[23], +84.5 to +66.3 ps), 1 lose over 10 ps, 1% over 1.5 ps
   eco route change, hold at ff, repaired under 20.0 ps: 246 endpoints, worst loss 3.0 ps (u_lms_update/g_acc[2].value[6]$_SDFF_PP0_/SI, +20.0 to +17.0 ps), least kept +16.2 ps (u_lms_update/g_acc[0].value[4]$_SDFF_PP0_/SI)
   eco route change, hold at ff, repaired under 30.0 ps: 2676 endpoints, worst loss 5.2 ps (u_pass_through/west_stage[159]$_DFF_P_/SI, +28.9 to +23.7 ps), least kept +16.2 ps (u_lms_update/g_acc[0].value[4]$_SDFF_PP0_/SI)
   eco route change, hold at ss, repaired under 20.0 ps: 0 endpoints
   eco route change, hold at ss, repaired under 30.0 ps: 0 endpoints

Before that, a query of the same repair in a scratch session (the stage's
script up to the route, with the repaired slacks written out) against a
fresh session on release 1.3's ``eco.odb`` and ``eco.spef`` gave the same
counts by band of repaired slack at FF: under 20 ps 246 endpoints (worst loss
3.0 ps), 20 to 25 ps 1,073 (3.2 ps), 25 to 30 ps 1,357 (5.2 ps), 30 to 40 ps
526 (4.2 ps), 40 to 60 ps 659 (6.9 ps), 60 to 100 ps 431 (17.8 ps, at
``sym_data[23]``, which that session reads 0.5 ps kinder since it computes
the port delays again). Those query scripts were not committed; the report
lines above are the committed measure.

Result
------

The route takes up to 3.0 ps of hold at FF from the endpoints that the repair
left within 2 ps of the 18 ps margin, and up to 5.2 ps from those within 12
ps. The larger losses, up to 18.3 ps, fall only on endpoints with 40 ps or
more before the route. Every endpoint kept at least 16.2 ps at FF, and none
at SS was left under 30 ps by the repair.

So the margin of 18 ps is 12.8 ps more than the route was measured to take
from the endpoints that it guards. A smaller margin would place fewer delay
cells: raising it from 16 to 18 ps took 410 more (run record 33). If the
losses stayed as measured, a margin near 10 ps would leave about +5 ps of hold
at FF. It was not tried; the margin stays at 18 ps, and the README lists the
item.
