Top ECO: new hold cells in their loads' placement group
=======================================================

The routed ECO moves each new hold cell to the centre of its loads and
legalizes it, so that the cell drives a short net (run record 19). In run
records 26 to 31 the same 32 to 43 cells came back in each of the 8 passes, so
the step never converged. This run finds the cause and mends it.

Cause
-----

A query of release 1.2's ECO database (run record 30) found 71 hold cells more
than 10 um from the centre of their loads. The loads of those read were
registers of the input stage (``u_input_stage/tile_smp``), whose placement
group ``inputs`` has an exclusive region (9.5 to 29.5 um by 65.2 to 115.2 um),
while the new cells belonged to no group. Legalization keeps every other cell
out of an exclusive region, so it put each moved cell back beside the region's
edge, at x = 3.1 um or about 30.5 um, 10 to 14 um from its loads.

.. code-block:: text

   far hold_delay19152 at (3.1 94.5), loads centre (16.7 94.4), 13.7 um, inside tile 0, loads {u_input_stage/tile_smp\[305\]$_DFF_P_/D}
   far hold_delay19168 at (30.7 94.8), loads centre (17.6 94.9), 13.3 um, inside tile 0, loads {u_input_stage/tile_smp\[308\]$_DFF_P_/D}
   region inputs EXCLUSIVE insts 0 groups 1 boxes {(9.5 65.2 29.5 115.2)}
   hold_delay19152 group none region none
   u_input_stage/tile_smp\[305\]$_DFF_P_ group inputs region none

Fix
---

Before it moves, a new hold cell whose loads all lie in one placement group
joins that group (``eco_top.tcl``), so that legalization may place it inside
the region beside them.

How it was run
--------------

As attempt 5 of run record 31, with its flow (routed hold margin 18 ps) and
this change, on run record 29's routed top at 6 threads, in a scratch clone
of 864323e, through the Vt swap, the final stage, ``report_top.tcl``, the GDS
and ``signoff run`` on the top, which passed with the lock not applicable
in the scratch folder:

.. code-block:: text

   SIGNOFF PASS rems_trig: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   Hold cells moved beside their loads, pass 1: 42, 1127 put in their loads' group
   Hold cells moved beside their loads, pass 2: 0, 1127 put in their loads' group
   eco route: 2433 nets changed pins (0 clock), 1231 new or changed cells, 1781 nets over them
   eco route: 4214 nets to route, 16478 nets held (325 clock)
   eco route: global route 1 s, detailed route 1740 s, 0 violations
   eco held wires: 325 of 325 clock nets kept their pins; 16478 nets held, 0 of them changed
   eco patches: 36606 in the route's nets, 37530 after the ECO; 31617 on the held nets, 0 nets changed
   eco routed at ss: setup 57.7 ps, hold 40.6 ps
   eco routed at ff: setup 259.2 ps, hold 16.2 ps
   eco route change, hold at ff: 4292 endpoints, worst loss 18.3 ps (sym_data[23], +84.5 to +66.3 ps), 1 lose over 10 ps, 1% over 1.5 ps

The move now converges in its second pass. 1,127 new cells have their loads
in one group and joined it, those outside its region moved into it, and 317
more nets lay over changed cells and were routed again.

Results
-------

=========================================  ======================  ======================
Figure                                     Run record 31,          This run
                                           attempt 5
=========================================  ======================  ======================
Hold cells moved in pass 1, 2, ... 8       42, 43, 42, ... 43      42, 0
Nets routed again / held                   3,897 / 16,795          4,214 / 16,478
Router violations after each pass          1,850, 221, 141, 20,    1,809, 227, 148, 10,
                                           1, 1, 0                 2, 2, 0
Worst hold loss at FF / SS                 16.0 / 7.5 ps           18.3 / 10.0 ps
1% of endpoints at FF lose over            1.4 ps                  1.5 ps
Final top: setup SS, hold SS, hold FF      +56.5, +41.4, +17.2 ps  +57.7, +40.6, +16.2 ps
Port registers SS / TT / FF                14.5 / 11.4 / 10.8 ps   14.2 / 11.2 / 10.5 ps
Top's sign-off                             PASS (29)               PASS (29)
Cell area, power (sign-off)                2,887 um2, 134.64 mW    2,887 um2, 134.61 mW
Delay cells in the final top               3,184, 0.70 mW          3,184, 0.68 mW
Port skew at SS, clock slew at TT          14.1 ps, 37.1 ps        13.8 ps, 36.7 ps
=========================================  ======================  ======================

The worst hold loss, 18.3 ps, is again at the output ``sym_data[23]``, which
kept 66.3 ps, and exceeds the routed margin of 18 ps by 0.3 ps. The next
worst endpoint lost under 10 ps. The margin was left at 18 ps.

What was not run: as in run record 31, this is not a build of the make, it
ran at 6 threads where the make runs the ECO at 8, and the make's own steps
were not run on it.
