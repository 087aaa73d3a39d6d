Top, third pass: slack-guarded clock balance, strong broadcast drivers
=====================================================================

The top was rebuilt from its floorplan to GDS on the routed tile of run 06
with commit 4224b80, at 8 threads, in the working build, and its full sign-off
run was made with ``--record``. The RTL is unchanged.

Causes found in run 12's layout
-------------------------------

- The east tiles' configuration pins missed setup by up to 24.6 ps. On the
  worst path (``u_core_regs/level3[1]`` to ``g_tile[6].u_tile/cfg_level[37]``)
  an INVx1 behind the register drove the first column's wire of the broadcast
  chain (21.4 fF, 205 ps of slew): 86.6 ps in the inverter and 100.9 ps in the
  first trunk buffer. The chain's nets are kept from later repairs, so nothing
  had sized that driver.
- On the same path the balance had put two buffers in front of the
  configuration registers' gated branch (55 ps), and on the path into the
  trigger's pattern clock gate (-47.9 ps) one in front of the core reset
  synchronizer's leaf (34 ps): the balance delayed registers without asking
  what their outgoing paths had to spare.
- The routed ECO balanced in four rounds (33, 16, 9 and 5 buffers). Each
  buffer takes its parent net's extracted parasitics away, so a later round
  reads that net's other leaves as early. The split of the late trigger branch
  had done the same to its half of the branch, and the trigger's output
  registers behind it got a balance buffer and came 55 ps late at sign-off;
  the mask-to-hit hold misses were captured behind such a buffer too.

Changes (commit 4224b80)
------------------------

- A chain's driver that is a buffer or an inverter weaker than BUFx4f or
  INVx4 becomes one of them; any other driver gets a BUFx4f root buffer beside
  it (``broadcast_top.tcl``). The drivers of all 390 chained nets were
  buffers or inverters below that size and were upsized; no root buffer was
  needed.
- The balance delays a group only while every path that starts at it keeps
  30 ps of setup slack and, on the routed database, every data path that ends
  at it keeps 30 ps of hold slack (``clock_balance_top.tcl``).
- On the routed database the balance makes one round, and the split of late
  branches is gone (``eco_top.tcl``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Other
   * - Clock tree, balanced and repaired
     - -1.3 ps (second pass -22.3 ps)
     - +7.4 ps
     - 133 balance buffers; 2 groups left early for setup slack (the reset
       synchronizer's leaf among them); leaves -47.9 to +55.1 ps from the mean
       at SS
   * - Global route
     - -16.2 ps (TNS -40 ps; second pass -73.7 ps, TNS -606 ps)
     - -5.3 ps (-19.0 ps)
     - 0 overflow
   * - Detailed route, extracted
     - -9.1 ps (-63.6 ps)
     - -1.6 ps (-7.7 ps)
     - 0 violations after four iterations (3,723 at the first), 34 minutes
   * - ECO
     - +1.6 ps (sign-off)
     - -16.7 ps (sign-off, 1 endpoint)
     - 23 balance buffers in one round, 9 early groups left for slack (5 for
       setup, 4 for hold); 9 cells upsized for setup; 88 short paths delayed;
       routed afresh, 0 violations, 34 minutes

The first ECO run routed without a violation but stopped before writing its
database, because ``eco_top.tcl`` was edited (a comment) while the stage was
reading it; the stage was run again on the unchanged inputs.

Sign-off
--------

``signoff run signoff/rems_trig.toml -D tile_views=build/rems_tile/views -j 6
--record`` on the final database and GDS::

   SIGNOFF FAIL rems_trig (not signed off): 27 passed; failed: clocks, record; open: slack
   OPEN  slack   hold/func/FF and hold/shift/FF: -0.016654 ns, u_lms_update/g_acc[4].value[3]$_SDFF_PP0_/QN
                 to u_lms_update/tap_stage[0]$_DFF_P_/SI; 1 of 7456 endpoints miss
   PASS  slack   setup/func/SS: 0.001582 ns, u_lms_update/update_tap[0] to u_lms_update/g_acc[4].value[9]
   PASS  clocks  port_skew/func/SS/clk: 0.044466 ns (at most 0.04515), 0 of 1322 port registers over
   PASS  clocks  slew/func/TT: 34.202 ps (at most 60)
   PASS  ir      drop/VDD 1.3986 %, drop/VSS 1.6616 % (at most 2)
   PASS  power   135.3 mW (workload, TT)
   PASS  drc     ran 258 rules
   FAIL  clocks  pending/*: nothing fails under the pending row rems_trig:clocks: remove the row
   FAIL  record  pending/*: nothing fails under the pending row rems_trig:record: remove the row

The two failures are the pending rows of run 12, which this layout no longer
needs; ``signoff/pending`` now holds only the hold miss. The run wrote its
figures to ``runs/signoff.csv`` (setup +1.6 ps, hold -16.7 ps, cell area
2,995.4 um2, 135.3 mW, wire length 581,689 um).

Against run 12: setup -47.9 ps (28 endpoints) to +1.6 ps (the pattern clock
gate's enable +14.1 ps, the east tiles' ``cfg_level[37]`` +52.4 ps); hold -12.6 ps
(12 endpoints) to -16.7 ps (1 endpoint); port skew 55.2 ps to 44.5 ps, which
passes; static drop VSS 1.596% to 1.662% and VDD 1.466% to 1.399%.

The hold miss is a shift path from an LMS accumulator register to the next
register of its chain, already behind four delay cells. Its capture clock
comes through a BUFx12 that drives a 25.8 fF wire (44 ps at FF) to a leaf
buffer (55 ps); no balance buffer is on either clock path. The ECO's repair saw
hold at -1.6 ps and mended it; the fresh route after the repair moved the
clock wires, and the path came out 16.7 ps short.

Hold fix on the routed database, tried and dropped
--------------------------------------------------

A stage after the ECO read its database and extracted parasitics (the same
worst slacks as sign-off: setup +1.6 ps, hold -16.7 ps), put delay cells in
front of the first load of the 31 paths with less than 8 ps of hold slack,
legalized them alone with every other cell locked, and routed the 62 changed
nets from an incremental global route. The detailed router counted 205,000
violations a fifth of the way into its first pass, both with the ECO's guides
kept for every net and with guides only on the 62 changed nets, so it was
stopped both times and the stage was not committed. The cause is not known;
the ECO's own route, which starts with no wire in the database, does not show
it.

Own checks on this top
----------------------

The tile's sign-off run was repeated on the same tile to give the flat timing
its parasitics: ``SIGNOFF PASS rems_tile: 27 passed``, the record unchanged
(setup +10.1 ps, hold +4.3 ps).

- Scan shift of the top (``make scan-shift-top``): PASS through all sixteen
  chains, 15,723 scan flip-flops.
- Floorplan check of the final top: every target met (aspect 2.57, channels
  10.03 um, spine 11.88 um, every one of 2,127 top flip-flops a scan cell).
- Design figures: PASS. SLVT 0.0% at the top, 1.0% in the tile, 0.9% of the
  241,362 cells of the whole design; top utilization 72.3% of the core with
  the tiles; the top's clk insertion 637.2 ps mean at SS (482.0 to 709.7 ps,
  the tile pins 482.0 to 507.5 ps), 414.4 ps at FF.
- Flat timing: FAIL in three of four sessions. SS functional: setup -2.9 ps
  at 2 of 32,259 endpoints, the worst from ``u_core_regs/level2[1]`` into
  ``level_q[25]`` of tile 6, whose pin had +15.5 ps on the tile's view at
  sign-off; hold +14.0 ps. FF, both modes: hold -16.7 ps on the sign-off's
  shift path, and -8.9 ps to -0.1 ps at 50 sample input registers, whose port
  budget flat timing counts from the mean of all 15,635 registers (TNS
  -158.7 ps, 51 endpoints). SS shift passes.

Repeatability
-------------

``make signoff THREADS=8 ROUTE_THREADS=8`` on a clean clone of the same
commit, started beside this build, rebuilt a tile whose clock tree stage
mirrored 6,186 cells in its last detailed placement instead of 6,185; every
earlier stage's database was identical, and a clean clone of dc35c5a built the
same day at 8 threads had matched this build's tile. The tile's views then
differed (its insertion delay at SS 143.36 ps against 142.93 ps), and the top
built on them came out at -59.1 ps after its tree, -103.2 ps (TNS
-1,964 ps) at global route and -85.7 ps routed and extracted, against
-1.3 ps, -16.2 ps and -9.1 ps here. The cause of the tile's difference is not
known.

Picture: ``rems_trig_final.png`` (the final top of this pass; the layers above
M4 are hidden and the tiles show as their abstracts).
