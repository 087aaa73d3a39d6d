Top with the end zones aimed at the measured estimate bias (attempt 7)
======================================================================

Run record 28 showed the end zones, aimed 20 ps after the tiles' registers,
ending 9.8 (west) and 8.4 ps (east) after them on the final top, which drew
the port registers' mean late and left one port register 24.6 ps before it.
The aim came from run record 24, whose tiles the balance had delayed. With no
tile delayed, the end zones came 14.8 and 15.6 ps earlier on the final top
than on the estimate after the tree, so this attempt aims them 15 ps after the
tiles' registers (``clock_tap_route_offset``), the change of commit 0bec8b2.

How it was built
----------------

In a clone of 91fed03 with the setting changed (``/var/cache`` folder ``w4``),
from run record 27's tile and its top up to ``placed`` (the same inputs as in
run record 28), by hand with the make's own commands and thread counts (8 for
every stage, ``ROUTE_THREADS=8``): ``clock_tree_top.tcl``,
``global_route_top.tcl``, ``detail_route.tcl``, ``extract.tcl``
(``STAGE=route``), ``eco_top.tcl``, ``vt_swap_top.tcl``, ``vt_apply.tcl``,
``finish.tcl``, the GDS command of ``flow/top.mk`` and ``report_top.tcl`` at
SS, TT and FF. The stages took 153 s (tree), 247 s (global route), 1,852 s
(detailed route, 4,879 violations after the first pass, none at the end),
1,413 s (ECO) and 12 s (final), with no other run on the machine but CI for
part of the route. Digests: ``cts`` 755fa565, ``global_route`` 5433e693,
``route`` 3088bdfe, ``eco`` 2ec89bd2, ``final`` 1c4d5f1a.

.. code-block:: text

   Clock tap west: 1 buffers in front of its local tree, +7.8 ps from the tiles' registers
   Clock tap east: 1 buffers in front of its local tree, +7.2 ps from the tiles' registers
   Clock balance: 4 clock buffers inserted, 0 early groups left for slack
   Delayed 1626 short paths at their first load, skipped 0 for setup
   Delayed 385 short paths at their first load, skipped 0 for setup
   eco before at ff: setup 258.5 ps, hold 7.4 ps
   Delayed 754 short paths at their first load, skipped 0 for setup
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco route: 1612 nets changed pins (0 clock), 19954 nets to route, 325 clock nets held
   eco route: global route 1 s, detailed route 1316 s, 0 violations
   eco clock wires: 325 of 325 clock nets kept their pins, 0 of them changed
   eco patches: 36606 in the route's nets, 37292 after the ECO; 2350 on the held clock nets, 0 nets changed
   eco routed at ss: setup 55.7 ps, hold 37.2 ps
   eco routed at ff: setup 259.1 ps, hold 15.2 ps
   eco route change, hold at ff: 4290 endpoints, worst loss 16.4 ps (sym_data[23], +84.5 to +68.1 ps), 1 lose over 10 ps, 1% over 3.1 ps

The hold repair after the tree delayed 385 paths in its second round, against
1,150 in run record 28 and 128 in run record 27. The worst loss of the ECO's
route, 16.4 ps at FF on the output ``sym_data[23]``, is 0.4 ps over the routed
hold margin of 16 ps; that endpoint kept 68.1 ps.

Final top
---------

.. code-block:: text

   top final clock at ss: tile clock pins 300.2 to 306.0 ps, spread 5.8 ps
   top final   tap 2    registers: mean +9.3 ps from the tiles' registers, from -17.5 to +24.2 ps
   top final   tap 3    registers: mean +7.1 ps from the tiles' registers, from +4.1 to +9.7 ps
   top final   tap west registers: mean -10.4 ps from the tiles' registers, from -19.7 to +6.2 ps
   top final   tap east registers: mean -9.2 ps from the tiles' registers, from -22.2 to +7.9 ps
   top final   tap 0    registers: mean -2.2 ps from the tiles' registers, from -3.2 to -1.2 ps
   top final   tap 1    registers: mean -5.0 ps from the tiles' registers, from -5.2 to -4.9 ps
   top final port registers at ss: 1324 of 2053 top registers, from -14.0 to +14.4 ps of their mean 433.0 ps
   top final   earliest u_pass_through/pass_out[252]$_DFF_P_/CLK, latest u_core_bridge/u_request_sync/q$_DFF_P_/CLK
   top final clock at tt: tile clock pins 238.5 to 243.3 ps, spread 4.8 ps
   top final port registers at tt: 1324 of 2053 top registers, from -11.8 to +12.6 ps of their mean 337.0 ps
   top final clock at ff: tile clock pins 203.0 to 206.9 ps, spread 3.9 ps
   top final port registers at ff: 1324 of 2053 top registers, from -10.6 to +11.8 ps of their mean 282.2 ps
   top final setup at ss: u_core_regs/level2[11]$_SDFF_PP0_/QN to g_tile[6].u_tile/cfg_level[35], slack 55.7 ps
   top final   launch clock 437.6 ps, cells 439.7 ps, wire 132.0 ps, arrival 1009.3 ps
   top final   capture clock 263.6 ps, check 91.1 ps, required 1065.0 ps
   top final hold at ff: smp_data[3] to u_input_stage/tile_smp[27]$_DFF_P_/D, slack 15.2 ps
   top final   launch clock 245.6 ps, cells 59.6 ps, wire 1.6 ps, arrival 306.7 ps
   top final   capture clock 278.6 ps, check 4.9 ps, required 291.6 ps

The hold path starts at an input port, whose delay counts from the mean of the
top's registers (the launch clock above). The tile is run record 27's; its
worst paths are given there.

Record and release check
------------------------

``signoff run signoff/rems_trig.toml --record --only
size,placement,routing,power,slack,constrained,exceptions`` wrote the top's
figures into ``runs/signoff.csv`` (commit 0bec8b2). A first run wrote 22.52 mW
of power: the folder held no sign-off report of the tile
(``build/signoff/rems_tile``), and the power check then counted only the top's
own cells and passed. With the tile's report of run record 27 copied in, it
wrote 134.55 mW; only that record was committed.

In a clone of 0bec8b2 beside the lock, with its build folder linked to this
build, ``signoff run --release`` at both levels:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  routing      6 of 6 items passed, 236 s
   PASS  drc          3 of 3 items passed, 997 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rems_trig: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rems_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

This is not release 1.2: the build was made by hand from run record 27's
placed top, not by one ``make signoff`` on an empty build folder, and the
make's own steps (scan shift, flat timing, coupling bound, design figures,
hand-off and the rest) were not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 22
     - Run record 27
     - This run
   * - Tiles' clock pins at SS
     - within 10 ps
     - 474.7 to 513.4 ps
     - 324.2 to 337.4 ps (13.1)
     - 300.2 to 306.0 ps (5.8)
   * - Insertion at the tiles' pins at SS
     - at most 350 ps
     - 513.4 ps
     - 337.4 ps
     - 306.0 ps
   * - Port registers against their mean (own report)
     - within 20 ps at every corner
     - not read
     - 19.1 ps SS, 16.9 TT, 15.9 FF
     - 14.4 ps SS, 12.6 TT, 11.8 FF
   * - Port skew (sign-off)
     - 45.2 ps
     - 32.0 ps
     - 18.3 ps
     - 13.5 ps
   * - ECO's delay cells and hold buffers
     - at most half of run 22's (2,830 and about 600)
     - 2,830 and 526
     - 926 and 2
     - 754 and 3
   * - Delay cells in the final top (``power_groups.py``)
     -
     - 5,647, 1.21 mW
     - 2,613, 0.58 mW
     - 2,771, 0.60 mW
   * - Top's clock network (``power_groups.py``)
     -
     - 540 cells, 3.68 mW
     - 346 cells, 2.58 mW
     - 323 cells, 2.51 mW
   * - Placed cells, cell area of the top (sign-off)
     - area below 3,133.5 um2
     - 22,324, 3,133.5 um2
     - 19,094, 2,857.9 um2
     - 19,228, 2,863.0 um2
   * - Power, with the tiles (sign-off)
     - below 136.4 mW
     - 136.4 mW
     - 134.6 mW
     - 134.55 mW
   * - Setup at SS, hold at FF (sign-off)
     - +10 ps, +5 ps
     - +12.3, +13.0 ps
     - +35.0, +11.2 ps
     - +55.7, +15.2 ps
   * - Clock slew at TT, latency (sign-off)
     - 60 ps
     - 33.1 ps, 0.624 ns
     - 37.8 ps, 0.422 ns
     - 36.2 ps, 0.404 ns
   * - Static drop (sign-off)
     - 2%
     - 1.576%
     - 1.346%
     - 1.346%

The power groups are from ``power_groups.py`` on the sign-off's
``power/instances.tsv`` and the final DEF; the 2,771 delay cells are 49% of
run 22's, and they take 0.60 of the top's own 22.52 mW.
