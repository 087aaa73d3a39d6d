Top's gated-branch balance measured against the tiles
======================================================

Run record 26 found that the balance after the tree, which measured every
group against the mean of the top's registers, delayed all twelve tiles by 27
ps and undid the end zones' aim. Commit 91fed03 measures the groups against
the tiles' registers (their pins' arrival plus the view's insertion, which the
trunk matches) and delays no tile. This record holds two builds of it.

Attempt 6: on run record 26's placement
----------------------------------------

In a clone of 9141ee1 (``/var/cache`` folder ``w3``) with the change, from
run record 26's placed top (run 22's tile views), by hand at 4 threads for the
tree and global route and 7 for the detailed route. The balance placed 4
buffers where run record 26's had placed 36, and the tiles kept their pins at
340.4 to 343.1 ps (estimate, SS). The detailed route took 2,553 s. On the
routed top, before the ECO:

.. code-block:: text

   top route clock at ss: tile clock pins 300.8 to 306.5 ps, spread 5.7 ps
   top route   tap west registers: mean +5.3 ps from the tiles' registers, from -3.3 to +15.5 ps
   top route   tap east registers: mean -1.5 ps from the tiles' registers, from -17.4 to +15.1 ps
   top route port registers at ss: 1324 of 2053 top registers, from -17.2 to +12.0 ps of their mean 443.9 ps
   top route port registers at tt: 1324 of 2053 top registers, from -12.7 to +9.4 ps of their mean 345.7 ps
   top route port registers at ff: 1324 of 2053 top registers, from -11.3 to +10.2 ps of their mean 289.6 ps
   top route setup at ss: u_core_regs/cfg_ctle[18]$_SDFF_PP0_/QN to g_tile[6].u_tile/cfg_ctle[18], slack 42.2 ps
   top route   launch clock 453.7 ps, cells 415.4 ps, wire 151.5 ps, arrival 1020.7 ps
   top route   capture clock 264.0 ps, check 93.6 ps, required 1062.8 ps
   top route hold at ff: u_lms_update/g_acc[1].value[12]$_SDFF_PP0_/QN to u_lms_update/g_acc[2].value[14]$_SDFF_PP0_/SI, slack 6.5 ps
   top route   launch clock 255.5 ps, cells 33.3 ps, wire 0.2 ps, arrival 289.1 ps
   top route   capture clock 296.8 ps, check 5.6 ps, required 282.6 ps

Its ECO was stopped after 4 minutes, for the build below, which carries the
same change from the current tile views' placement.

The build of 91fed03
--------------------

``make signoff THREADS=8 ROUTE_THREADS=8`` in a clone of 91fed03 beside the
lock, on a build folder that held copies of run record 27's tile and of its
top up to ``placed`` (the flow of both commits is the same up to there, and
the stage stamps matched), so that the make started at the tree. The tree
took 174 s, global route 513 s, detailed route 2,157 s and the ECO 1,559 s.
The make was stopped in its top scan shift step, after the tile's scan shift
had passed, to give the machine to attempt 7 (run record 29); the remaining
own steps were not run on this build.

.. code-block:: text

   Clock tap west: 2 buffers in front of its local tree, +24.5 ps from the tiles' registers
   Clock tap east: 2 buffers in front of its local tree, +23.8 ps from the tiles' registers
   Clock balance: 4 clock buffers inserted, 0 early groups left for slack
   eco route: 1780 nets changed pins (1 clock), 20730 nets to route, 326 clock nets held
   eco route: global route 0 s, detailed route 1460 s, 0 violations
   eco clock wires: 326 of 327 clock nets kept their pins, 0 of them changed
   eco patches: 37380 in the route's nets, 38012 after the ECO; 2350 on the held clock nets, 0 nets changed
   eco routed at ss: setup 38.7 ps, hold 31.3 ps
   eco routed at ff: setup 257.2 ps, hold 9.4 ps
   SIGNOFF PASS rems_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  record       14 of 17 items passed, 0 s
   SIGNOFF FAIL rems_trig (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

As in run record 27, every check of the top passes but the record of release
1.1's figures. ``signoff run signoff/rems_trig.toml --record --only
size,placement,routing,power,slack,constrained,exceptions`` on this build
wrote the top's figures (cell area 2,918.2 um2, setup +38.7 ps, hold +9.4
ps, wire 574,882 um, power 134.73 mW) into that clone's record; they were not
committed, since the build misses a target (below).

From ``report_top.tcl`` on the final database at SS, TT and FF (run by hand on
a copy of it):

.. code-block:: text

   top final clock at ss: tile clock pins 301.5 to 307.3 ps, spread 5.8 ps
   top final   tap 2    registers: mean +10.2 ps from the tiles' registers, from -17.4 to +26.1 ps
   top final   tap west registers: mean +9.8 ps from the tiles' registers, from -1.8 to +27.4 ps
   top final   tap east registers: mean +8.4 ps from the tiles' registers, from -4.5 to +24.9 ps
   top final port registers at ss: 1324 of 2053 top registers, from -24.6 to +15.2 ps of their mean 451.0 ps
   top final   earliest u_slot_valid/cursor_d1$_SDFF_PP0_/CLK, latest u_core_bridge/u_request_sync/q$_DFF_P_/CLK
   top final clock at tt: tile clock pins 239.7 to 244.5 ps, spread 4.8 ps
   top final port registers at tt: 1324 of 2053 top registers, from -18.3 to +12.8 ps of their mean 350.6 ps
   top final clock at ff: tile clock pins 204.0 to 207.9 ps, spread 3.9 ps
   top final port registers at ff: 1324 of 2053 top registers, from -15.7 to +11.7 ps of their mean 293.3 ps
   top final setup at ss: u_core_regs/level2[4]$_SDFF_PP0_/QN to g_tile[6].u_tile/cfg_level[28], slack 38.7 ps
   top final   launch clock 464.8 ps, cells 420.5 ps, wire 137.7 ps, arrival 1023.0 ps
   top final   capture clock 264.9 ps, check 95.7 ps, required 1061.7 ps
   top final hold at ff: u_core_bridge/response_data[6]$_DFFE_PP_/QN to u_core_regs/level1[1]$_SDFF_PP0_/SI, slack 9.4 ps
   top final   launch clock 263.6 ps, cells 35.8 ps, wire 0.9 ps, arrival 300.3 ps
   top final   capture clock 302.6 ps, check 5.3 ps, required 291.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run record 27
     - This build
   * - Tiles' clock pins at SS
     - within 10 ps
     - 324.2 to 337.4 ps (13.1)
     - 301.5 to 307.3 ps (5.8)
   * - Port registers against their mean (own report)
     - within 20 ps at every corner
     - 19.1 ps at SS, 16.9 at TT, 15.9 at FF
     - 24.6 ps at SS: missed; 18.3 at TT, 15.7 at FF
   * - Port skew (sign-off)
     - 45.2 ps
     - 18.3 ps
     - 22.1 ps
   * - Delay cells in the final top (``power_groups.py``)
     -
     - 2,613, 0.58 mW
     - 3,550, 0.78 mW
   * - Top's clock network (``power_groups.py``)
     -
     - 346 cells, 2.58 mW
     - 325 cells, 2.53 mW
   * - Cell area, power (sign-off)
     - below 3,133.5 um2 and 136.4 mW
     - 2,857.9 um2, 134.6 mW
     - 2,918.2 um2, 134.7 mW
   * - Setup at SS, hold at FF (sign-off)
     - +10 ps, +5 ps
     - +35.0, +11.2 ps
     - +38.7, +9.4 ps
   * - Clock slew at TT, latency (sign-off)
     - 60 ps
     - 37.8 ps, 0.422 ns
     - 35.6 ps, 0.421 ns

The tiles now meet their target, but the port registers miss theirs at SS and
the top holds 937 more delay cells. Both have one cause. With the tiles no
longer delayed, the end zones' aim of 20 ps is no longer undone: the tree put
two delay buffers at each end tap, and the end zones stood 24.5 and 23.8 ps
after the tiles' registers on the estimate and 9.8 and 8.4 ps after them on
the final top. Being 1,540 of the top's registers, they drew the port
registers' mean 7 ps after the tiles', and the earliest port register, under
tap 2 at 17.4 ps before the tiles, fell 24.6 ps before that mean. The hold
repair after the tree, on the estimate, saw the end zones 24 ps after the tiles
and delayed the paths between them (1,150 short paths in its second round,
against 128 in run record 27), which the route then did not need.

The end zones came 14.8 (west) and 15.6 ps (east) earlier on the final top
than on the estimate, not the 20.5 and 23.4 ps of run record 24, whose figures
the 20 ps aim came from: there the balance's tile delays stood in the
measurement. Run record 29 aims them 15 ps later, the bias measured here.
