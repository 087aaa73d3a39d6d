Rems-TRIG design review
=======================

The plan was reviewed against the Rems-TRIG requirements before design work,
by working concrete cases through it and recomputing its budgets. Each finding
gives the failing case, its severity, the fix now in the Rems-TRIG
specification (or the reason for none), and the bench run (``+test=NAME``) or
run record that covers it. A row stays open until that run exists and passes.
The plan was reviewed a second time after the fixes, and the cases found then
are the rows R2-1 to R2-4. A third review, of the registered strobes and
local resets that the third pass's layout called for (run records 12 to 14),
read only the requirements and the changed specification and interface. Its
cases are the rows R3-1 to R3-8.

The rows marked closed are covered by bench runs that passed at 6 taps in
``signoff run signoff/rems_trig.toml --only design,bench``, where all twelve
runs passed. ``make -f tb/bench.mk bench-taps`` ran the same twelve runs at 4
and 5 taps, and all passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 16 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR-1
     - Tile 2 took z[2] and z[3] from tile 1 at the edge at which it wrote
       the register file, so each word held the neighbours of the previous
       window and every output using taps 1 to 4 was wrong.
     - high
     - The tile delays its own two values by one register and writes all
       ``FFE_TAPS`` + 1 positions at E4. The adaptation loop becomes 12
       cycles (13 at cursor offset 1).
     - ``taps``
     - closed
   * - DR-2
     - The FFE sum stage compressed all 26 Booth rows of 5 taps, added,
       rounded and saturated in about 855 ps against about 835 ps left at SS.
     - high
     - Three compressor levels move into the read stage, which leaves about
       640 ps for the sum stage. SLVT goes on what still misses. At six taps
       the 31 rows need a fourth level in the read stage.
     - Run records 02 and 04 (sum stage +9.6 ps, read stage +0.6 ps at SS
       after global route)
     - closed at global route; the routed figure is still to come
   * - DR-3
     - With ``smp_valid`` low for one window, alignment 0 spanned the zero
       slot, and a pattern of leading ``00`` symbols fired with a wrong
       count.
     - high
     - The compare keeps the valid bits of three slots, and an alignment
       counts only when every slot it spans is valid.
     - ``gaps``
     - closed
   * - DR-4
     - Read offsets counted from the write pointer read the oldest word, so
       the LMS correlated independent windows.
     - medium
     - Offsets count back from the word written last.
     - ``lms`` at cursor offsets 0 and 1
     - closed
   * - DR-5
     - At cursor offset 1 an alignment register left at 2 read the wrong
       window. An offset change in traffic repeated or skipped a window with
       ``sym_valid`` high.
     - medium
     - The alignment delay is the cursor offset plus 2, derived in the tile.
       The first slot with a new offset is invalid.
     - ``cursor``
     - closed
   * - DR-6
     - At 6 taps y[4] in tile 2 needed z[-1] of the previous window, which
       the wrap did not carry.
     - medium
     - The wrap holds positions 24-NBR to 23 (19 to 23) and feeds tiles 0 to
       ceil(NBR/2)-1 (0 to 2). Tile j takes position 2j-5 from tile j-3,
       three columns west for tile 5, and that link is budgeted in the spine.
     - The bench at 6 taps, ``bench-taps`` at 4 and 5 taps
     - closed
   * - DR-7
     - Gated registers with a reset value saw no clock edge during reset and
       kept X, or old values after a reset in traffic.
     - medium
     - Such a gate is enabled by the load enable or the synchronized reset.
     - ``resets_core`` (reset values read back in traffic), four-state
       simulation (``make four-state``)
     - closed
   * - DR-8
     - A 15 um spine broke the 12 um channel limit.
     - medium
     - The spine is 12 um, and buses along the die run on M6 over the tile
       rows.
     - Top floorplan check (run record 05: spine 11.88 um, channels
       10.0 um); global route without overflow once each long bit runs as
       one wire and the router sees the full M6 over the tiles (run record
       09); detailed route with no violation (run record 10)
     - closed
   * - DR-9
     - 2,897 um2 of cells in a 60 x 90 um tile was 53.6% before scan, clock
       tree and repair.
     - medium
     - The tile core is sized at 1.08 times the synthesized cell area over
       52%, so that it lands at 52% after routing, and the top outline
       follows from the tile.
     - Run record 04 (52.7% after global route), run record 06 (53.2%
       after detailed route)
     - closed
   * - DR-10
     - Choosing the tap count nearest to 25,000 cells could pick six taps
       only to reach a size.
     - low
     - None. The requirements let the architects set 4 to 6 taps from trial
       synthesis, and the count must close the sum stage at SS. Six taps
       gave 17,778 cells, so the planned tile is corrected to about 18,000
       cells and no logic is added to reach a size.
     - Run record 01
     - closed
   * - R2-1
     - Reprogramming the trigger compared a mix of old and new patterns.
     - high
     - Pattern and mask go to holding registers and take effect together at
       a commit. The compare is disarmed until the first commit.
     - ``review``
     - closed
   * - R2-2
     - Gaps in ``smp_valid`` with period ``FFE_TAPS`` kept the same two taps
       on invalid slots, so they never adapted.
     - medium
     - The tap selector advances on valid slots only, and the tap index
       travels with its correlation sum.
     - ``review``
     - closed
   * - R2-3
     - Software could not load initial taps because the LMS never stopped
       updating them.
     - high
     - Adaptation is off after reset, and an APB write to a tap wins over an
       update at the same edge.
     - ``review``
     - closed
   * - R2-4
     - The top's drop analysis had no source for the current of the tiles.
     - medium
     - The specification requires each tile's current from its workload
       power run, applied at its power pins, and fails the analysis if a
       tile draws none.
     - Top sign-off runs with each tile's current from its own run: VSS
       dropped 2.205% against the top's 2% (run record 10), and 1.596% (VDD
       1.466%) with the thicker M8 and M9 mesh (run record 12)
     - closed
   * - R3-1
     - ``CTRL.step`` and ``CTRL.adapt_en`` still ran from the register bank to
       the LMS at the spine's centre (about 290 um) in the period of the
       shift, subtract and saturation, and ``adapt_en`` ended at the
       accumulator gates' enables (+5.9 ps in run 14).
     - high
     - The LMS copies both fields into its own register at every edge. A
       ``CTRL`` write reaches slots with T0(s) >= X-9 (updates at X+2 on).
     - Bit-exact model in every bench run, and a mutant on the copy caught by
       ``extremes``. On the routed top of run record 18 (``make
       strobe-report``, own extraction at SS): into the copies +498.7 ps or
       more, out of the ``CTRL.step`` copy +154.1 ps (+42.4 ps without it in
       run 16) and out of the ``CTRL.adapt_en`` copy +453.3 ps
     - closed
   * - R3-2
     - The plan claimed a full period for the registered strobes without a
       figure, and the strobes still end at clock gate enables.
     - medium
     - The routed top records the slack of the strobes into the LMS and the
       trigger. A second register at the loads is the fallback.
     - Run record 16, from an extraction of the routed top at SS: commit
       +201.1 ps, disarm +392.9 ps, TAP_k strobe +310.6 ps, the reset
       synchronizer +187.2 ps and the units' reset registers +294.8 ps or
       more, so no second register is needed
     - closed
   * - R3-3
     - The specification did not say whether the pclk side withholds a request
       while the core is in reset, so an access at the first edge after the
       reset looked possible while the LMS and the trigger were still in reset.
     - low
     - The core serves an access only out of core reset. The strobe register
       and the units' reset register are one stage each, so a strobe from the
       first access lands at the units' first edge out of reset.
     - Only by forcing the bridge's request in a scratch harness, since the
       pclk side's delay keeps that case out of reach of the bench.
     - open
   * - R3-4
     - The row on a TAP_k write meeting an LMS update gave no outcome for an
       update at X once the write acted at X+1.
     - low
     - The interface gives the outcome for updates at X, X+1 and from X+2,
       and a separate row for a read.
     - ``review``
     - closed
   * - R3-5
     - "The outputs on clk are 0" included ``pass_out``, which has no reset.
     - low
     - The interface names ``sym_*`` and ``trig_*``.
     - ``resets_core``, four-state simulation
     - closed
   * - R3-6
     - One row for commit and disarm read as if a disarm gave strobes from X+3.
     - low
     - Separate rows for commit and disarm.
     - ``review``
     - closed
   * - R3-7
     - "Fields read back exactly as written" did not hold for TAP_k while
       adapting.
     - low
     - The exception is stated.
     - ``registers``
     - closed
   * - R3-8
     - The register that clears ``sym_*`` in reset was not named.
     - low
     - The specification names ``stage_valid[8]`` of the slot valid pipeline
       and its reset from the synchronizer.
     - ``resets_core``, four-state simulation
     - closed

The review also found these parts of the plan sound: the adder widths at the
extremes (CTLE 18 bits, FFE 21 bits, S within 24), the slicer with thresholds
out of order, four register-file words for offsets 0 to 3, the top outline at
2.5:1 derived from the tile, the pin counts on the die and tile edges, the
pass-through bus on M6 with one repeater bank, top paths of about 400 um at
about 200 ps, the 60% split of tile budgets, the adaptation loop within 16
cycles and the 1% and 2% split of the drop limit.
