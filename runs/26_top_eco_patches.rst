Top ECO that keeps the router's patches, on the trunk of attempt 5
===================================================================

This run finds why run record 25's ECO left no minimum-area patch, mends the
ECO, and takes the routed top of run record 24's attempt 5 (the trunk with the
end zones aimed 20 ps later) through the mended ECO, the Vt swap, the final
stage, the GDS and the top's sign-off.

How it was built
----------------

In the clone of run record 24's attempt 5 (``/var/cache`` folder ``w1``, at
commit 622275f, whose flow equals main's at c898ce5), with the ECO files of
commit 9141ee1 copied in, by hand: ``extract.tcl`` (``STAGE=route``),
``eco_top.tcl`` with 7 threads, then ``vt_swap_top.tcl``, ``vt_apply.tcl``,
``finish.tcl``, the GDS command of ``flow/top.mk``, ``report_top.tcl`` on the
final stage at SS, TT and FF, and ``signoff run signoff/rems_trig.toml -D
tile_views=build/rems_tile/views -j 7``. The tile and its views are run 22's.
The top's stage digests up to ``placed`` equal run 22's; ``cts`` bec00e04,
``global_route`` b10cd2b5, ``route`` 97251242, ``eco`` f0213e57, ``final``
35820cda.

Cause of the missing patches
----------------------------

OpenROAD's ``extract_parasitics`` rewrites every wire of the session's
database and drops the detailed router's patch rectangles. A session that read
attempt 5's ``route.odb``, wrote its DEF, extracted and wrote the DEF again
found 36,607 ``RECT`` lines before the extraction and 15 after it (those 15
lie outside the nets). The ECO of run record 25 extracted the routed database
before its repair, and its own route after the detailed route and before
writing the stage, so the stage ``eco`` held no patch at all, on the held
clock nets neither. Run record 25's test that routed in a session of its own
wrote its database without extracting, which is why it kept its patches.

The wire path iterator that the ECO used to copy the held clock nets' shapes
does not return the patches either (the net ``clk`` has an M2 patch at
(2.074, 90.216) to (2.097, 90.234) um in the route's DEF and none in the
iterator's list), so the held copy had none, and the router could have drawn
signal wires into their spacing.

The fix (commit 9141ee1): ``flow/scripts/extract.tcl`` extracts a stage in a
session of its own and writes only its SPEF; the ECO reads ``route.spef``,
writes its stage before it extracts to measure the route's change, reads every
net's patches from the route's DEF and gives the held clock nets' copy theirs,
and after the write fails if its DEF has no patch or a held clock net's
patches changed. ``make eco-patch-fault`` feeds that check a copy of the
route's DEF with the patches taken out; on attempt 5's ``route.def``:

.. code-block:: text

   eco patches: 36592 in the route's nets, 36592 after the ECO; 2419 on the held clock nets, 0 nets changed
   eco patches: 36592 in the route's nets, 0 after the ECO; 2419 on the held clock nets, 337 nets changed
   Error: cp.tcl, 24 the ECO's route left no patch rectangle in .../nop.def

Run record 25's ``eco.def`` fails it the same way. A ``TAPER`` keyword in a
routed line first stopped the DEF reader with "unparsed patch", as it should;
the reader now takes ``TAPER``, ``TAPERRULE`` and ``STYLE``.

ECO
---

.. code-block:: text

   eco before at ss: setup 80.2 ps, hold 10.2 ps
   eco before at ff: setup 252.3 ps, hold 2.6 ps
   [INFO RSZ-0038] Inserted 65 buffers in 48 nets.
   Delayed 703 short paths at their first load, skipped 0 for setup
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco repaired at ff: setup 252.3 ps, hold 16.0 ps
   eco route: 1517 nets changed pins (0 clock), 20047 nets to route, 358 clock nets held
   eco route: global route 1 s, detailed route 1813 s, 0 violations
   eco clock wires: 358 of 358 clock nets kept their pins, 0 of them changed
   eco patches: 36592 in the route's nets, 37374 after the ECO; 2419 on the held clock nets, 0 nets changed
   eco routed at ss: setup 59.4 ps, hold 32.0 ps
   eco routed at ff: setup 251.8 ps, hold 11.1 ps
   eco route change, setup at ss: 12 endpoints, worst loss 28.0 ps (g_tile[6].u_tile/cfg_level[28], +87.4 to +59.4 ps), 10 lose over 10 ps, 1% over 28.0 ps
   eco route change, hold at ss: 3678 endpoints, worst loss 12.9 ps (u_pass_through/west_stage[53]$_DFF_P_/SI, +74.2 to +61.3 ps), 1 lose over 10 ps, 1% over 4.4 ps
   eco route change, hold at ff: 4447 endpoints, worst loss 6.8 ps (u_core_regs/hold_mask[31]$_DFF_P_/D, +96.5 to +89.6 ps), 0 lose over 10 ps, 1% over 3.1 ps
   eco time: 1909 s

The detailed route left 3,444 violations after its first pass, then 407, 265,
10, 2, 2 and 0. The ECO placed 703 delay cells, 3 hold buffers and 65 repair
buffers (run 22's ECO: 2,830 delay cells and 526 hold buffers). The Vt swap
found no path under its margin and swapped nothing. The hold cells' move to
the centre of their loads moved the same 39 cells in each of its 8 passes:
legalization put them back each time, so that step does not converge here; it
is listed, not changed.

Final top
---------

From ``report_top.tcl`` on the final database, extracted, at SS, TT and FF:

.. code-block:: text

   top final clock at ss: tile clock pins 324.1 to 329.9 ps, spread 5.8 ps
   top final   tap west registers: mean -14.6 ps from the tiles' registers, from -25.4 to +1.6 ps
   top final   tap east registers: mean -24.9 ps from the tiles' registers, from -38.5 to -4.8 ps
   top final port registers at ss: 1324 of 2053 top registers, from -20.5 to +15.3 ps of their mean 447.3 ps
   top final   earliest u_decoded_output/sym_data[41]$_SDFF_PN0_/CLK, latest u_nbr_exchange/nbr_ctle[30]$_DFF_P_/CLK
   top final clock at tt: tile clock pins 255.5 to 260.4 ps, spread 4.9 ps
   top final port registers at tt: 1324 of 2053 top registers, from -14.8 to +11.8 ps of their mean 347.9 ps
   top final clock at ff: tile clock pins 215.5 to 219.5 ps, spread 4.1 ps
   top final port registers at ff: 1324 of 2053 top registers, from -11.8 to +9.0 ps of their mean 291.0 ps
   top final setup at ss: u_core_regs/level2[4]$_SDFF_PP0_/QN to g_tile[6].u_tile/cfg_level[28], slack 59.4 ps
   top final   launch clock 461.5 ps, cells 435.9 ps, wire 124.3 ps, arrival 1021.7 ps
   top final   capture clock 284.5 ps, check 95.8 ps, required 1081.1 ps
   top final hold at ff: u_pass_through/west_stage[126]$_DFF_P_/QN to u_core_regs/level0[4]$_SDFF_PP0_/SI, slack 11.1 ps
   top final   launch clock 257.3 ps, cells 39.8 ps, wire 2.3 ps, arrival 299.5 ps
   top final   capture clock 299.8 ps, check 5.2 ps, required 288.4 ps

Sign-off
--------

.. code-block:: text

   PASS  routing      6 of 6 items passed, 345 s
   PASS  drc          3 of 3 items passed, 1774 s
   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 2873.4, recorded as 3133.5 (within 62.7)
           fail setup_slack_ns: 0.059387, recorded as 0.012331 (within 0.0181)
           fail wire_length_um: 5.7463e+05, recorded as 5.8917e+05 (within 1.18e+04)
   SIGNOFF FAIL rems_trig (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Every check of the top passes but the record, which holds release 1.1's
figures (this build has less area, more setup slack and less wire). The lock
check was not applicable in this clone, which has no lock beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 22
     - This run
   * - Tiles' clock pins at SS
     - within 10 ps
     - 474.7 to 513.4 ps
     - 324.1 to 329.9 ps (5.8)
   * - Insertion at the tiles' pins at SS
     - at most 350 ps
     - 513.4 ps
     - 329.9 ps
   * - Port registers against their mean (own report)
     - within 20 ps at every corner
     - not read
     - -20.5 to +15.3 ps at SS, -14.8 to +11.8 at TT, -11.8 to +9.0 at FF
   * - Port skew (sign-off)
     - 45.2 ps
     - 32.0 ps
     - 18.9 ps
   * - ECO's delay cells and hold buffers
     - at most half of run 22's (2,830 and about 600)
     - 2,830 and 526
     - 703 and 3
   * - Delay cells in the final top (``power_groups.py``)
     -
     - 5,647, 1.21 mW
     - 2,866, 0.63 mW
   * - Top's clock network (``power_groups.py``)
     -
     - 540 cells, 3.68 mW
     - 356 cells, 2.59 mW
   * - Cell area of the top (sign-off)
     - below 3,133.5 um2
     - 3,133.5 um2
     - 2,873.4 um2
   * - Power, with the tiles (sign-off)
     - below 136.4 mW
     - 136.4 mW
     - 134.6 mW
   * - Setup at SS, hold at FF (sign-off)
     - +10 ps, +5 ps
     - +12.3, +13.0 ps
     - +59.4, +11.1 ps
   * - Clock slew at TT, latency (sign-off)
     - 60 ps
     - 33.1 ps, 0.624 ns
     - 37.3 ps, 0.418 ns

One target is missed by 0.5 ps: the earliest port register,
``u_decoded_output/sym_data[41]`` under the east tap, comes 20.5 ps before
the port registers' mean at SS. The east zone's registers came 24.9 ps before
the tiles' registers, the west zone's 14.6 ps, although the tree stage had
aimed both 20 ps after them. The tree stage's log shows why: the balance of
the gated branches after the tree measured every group against the mean of
the top's registers, which the end zones (1,540 of the 2,053 registers), aimed
late, had moved later, and it put a buffer in front of every tile clock
buffer. The tiles' pins went from 340.4 to 343.1 ps to 367.8 to 370.5 ps at
SS, and the end zones from 25.9 (west) and 19.7 ps (east) after the tiles'
registers to 1.6 and 4.3 ps before them, before any route. Run record 28
measures the groups against the tiles' registers instead.
