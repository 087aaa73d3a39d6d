Top, second pass: reset fence, clock balance, thicker mesh, held-word bound
===========================================================================

The top was rebuilt from its floorplan to GDS on the routed tile of run 06 with
commits b114f5a, 63dc2a2 and a55d285 (6 threads), and its full sign-off run was
made on the result. The RTL is unchanged.

Changes
-------

- The twelve tile reset registers are fenced in the LMS zone. On the top of run
  record 10 they stood alone in the spine and shared leaf buffers with LMS
  registers 54 to 70 um away.
- A clock balance step (``flow/scripts/clock_balance_top.tcl``) runs after the
  tree and again on the routed database: each leaf buffer, clock-gated register
  group and tile clocked more than 20 ps before the mean of the top's registers
  at SS gets a buffer in front. On the routed database a buffer that drives eight
  or more pins and feeds a leaf more than 30 ps late shares its load with a
  copy beside it.
- M8 carries a strap of each supply every 12.5 um instead of 25 um, and the M9
  straps are 1.96 um wide instead of 1.6 um, centred on the bump columns.
- The held APB words have 1.5 core periods to the core registers instead of one
  (``rems_trig_common.sdc``, and the specification, section Timing budgets).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Other
   * - Clock tree, balanced and repaired
     - -22.3 ps
     - +7.6 ps
     - 105 balance buffers; leaves -21.7 to +59.5 ps from the mean at SS (-72.2 to +72.8 before)
   * - Global route
     - -73.7 ps (76 endpoints, TNS -606 ps)
     - -19.0 ps (12)
     - 0 overflow
   * - Detailed route, extracted
     - -63.6 ps
     - -7.7 ps
     - 0 violations, 42 minutes at 6 threads, 15.7 GB
   * - ECO
     - see sign-off
     - see sign-off
     - one branch split, 63 balance buffers, 230 short paths delayed; 0 violations

The fence alone made the tree builder's own latency balancing insert 98 delay
buffers instead of 40 and raised the mean clock arrival at SS from 513 ps to
671 ps; sandbox trial x3 of run record 10, with the fence and nothing else,
gave the same 98 buffers and 672 ps. The cause has not been found.

The balance moved the tiles from -41.6 to +3.3 ps about the mean to -18.0 to
+2.0 ps at SS after the tree. It cannot move late leaves: two trials that
upsized late leaf buffers or put half of a late branch on a copy placed at its
loads made the latest leaves later, and the copy beside the buffer, which was
kept, gained 3 to 10 ps. On the routed database the leaves came -43.1 to
+76.0 ps about the mean and -20.5 to +74.7 ps after the balance. Padding the
clock buffers in the placer crashed
the detailed placer (signal 11 in ``checkPadding``) and was dropped.

Sign-off
--------

``signoff run signoff/rems_trig.toml`` (without ``--record``) on the final
database and GDS::

   SIGNOFF FAIL rems_trig (not signed off): 26 passed; failed: ir, record; open: slack, clocks
   OPEN  slack   setup/func/SS: -0.047889 ns, u_core_reset_sync/q$_DFF_P_/QN to
                 u_pattern_trigger/u_pattern_gate/gate/ENA; 28 of 7462 endpoints miss, by 0.2993 ns in all
                 hold/func/FF: -0.012622 ns, u_pattern_trigger/mask[10]$_SDFF_PP0_/QN to
                 u_pattern_trigger/hit[6]$_SDFF_PP0_/D; 12 of 7456 endpoints miss
   OPEN  clocks  port_skew/func/SS/clk: 0.055224 ns (at most 0.04515), u_pattern_trigger/trig_offset[4]$_SDFF_PP0_/CLK
                 at 0.6891, mean 0.6339; 26 of 1322 port registers over (TT 48.5 ps; FF 43.8 ps passes)
   PASS  clocks  slew/func/TT: 33.672 ps (at most 60)
   PASS  ir      drop/VDD 1.466 %, drop/VSS 1.596 % (at most 2)
   FAIL  ir      pending/*: nothing fails under the pending row rems_trig:ir: remove the row
   FAIL  record  setup, hold and five more figures differ from runs/signoff.csv

Against run 10: the static drop now passes (VSS 2.205% to 1.596%, VDD 1.89% to
1.466%), the clock slew passes (120.4 ps to 33.7 ps), the port skew fell from
69.7 ps (204 registers over) to 55.2 ps (26, all in the trigger), and the APB
path has +254 ps under its new bound at global route. Setup is worse (-21.0 ps
to -47.9 ps) and hold now misses (+7.0 ps to -12.6 ps). The setup misses run
from the core reset synchronizer, on a leaf 45 ps after the mean, through the
bank's access and commit logic at the south-west to the trigger at the
north-east corner. The hold misses lie inside the trigger; a likely cause, not
yet checked, is that the ECO's balance delayed trigger registers on new nets
that had no parasitics when the hold repair read them.
The pending rows were brought to these figures after the run; the run table
(``runs/signoff.csv``) still holds run 10's, and the run with ``--record`` is
left for the next session. DRC ran 258 rules; routing, LVS, macros, grid,
power (135.5 mW), bench, coverage, mutants, gate-level simulation,
equivalence and the crossings pass. Flat timing, the design figures and the
scan shift were not run on this top.

Next
----

- Time the reset into the trigger: a register stage on the commit, disarm and
  reset paths at the trigger would need an RTL change, which the freeze allows
  only on this report; a placement of the core reset synchronizer toward the
  trigger is the other way.
- Give the ECO's balance buffers estimated parasitics, or run the balance in a
  session before the hold repair reads them.
- The north-east branch of the tree: its leaves come 50 to 75 ps late behind one
  repair buffer on a long net.

Picture: ``rems_trig_final.png`` (the final top of this pass; the layers above
M4 are hidden and the tiles show as their abstracts).
