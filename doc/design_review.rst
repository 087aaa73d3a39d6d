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
cases are the rows R3-1 to R3-8. A fourth review, of release 1.5's trigger
holdoff, read only the requirements, the specification and the change to the
specification and interface, before the patch was written. It found the faults
R4-1 to R4-5, which the text fixes, and worked the cases R4-6 to R4-19 through
it, which hold as written.

The rows marked closed are covered by bench runs that passed at 6 taps in
``signoff run signoff/rems_trig.toml --only design,bench``, where all twelve
runs passed. ``make -f tb/bench.mk bench-taps`` ran the same twelve runs at 4
and 5 taps, and all passed.
The R4 rows are covered by the patched bench (``eco/holdoff_bench.patch``) in
``signoff run signoff/rems_trig_eco.toml --only design,bench``, which runs the
twelve runs of the ECO's design file on the patched RTL; an R4 row is closed
where those runs passed (run record 37).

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
   * - R4-1
     - The holdoff's equations set fresh(s) by a commit that acted at edge n+8,
       one edge early: the commit acts at X+1 and its first new-pattern slot,
       T0(s) = X-8, is decided at X+3 = n+11, so the commit acted at n+9.
     - high
     - fresh(s) is a commit acted at edge n+9, carried by two delay registers to
       the decision at n+11.
     - ``holdoff_control`` (commits next to strobes at H = 2)
     - closed
   * - R4-2
     - "With H = 0 the block behaves exactly as release 1.4" did not hold while a
       holdoff started under an earlier H still runs: a write of 0 does not end
       it.
     - medium
     - The text says that no slot is held off while H = 0 and no holdoff is in
       progress, so with H = 0 since the core reset the outputs are release
       1.4's; a holdoff in progress keeps its length.
     - ``holdoff_timing`` (HOLDOFF written to 0 during a holdoff of 400), the
       twelve runs at H = 0
     - closed
   * - R4-3
     - Even at H = 0 the register interface is not release 1.4's: ``ID`` reads
       0x5254_0602, 0x090 is listed and ``STATUS[1]`` reads the holdoff.
     - low
     - The specification names these three differences, and the interface gives
       both ID values.
     - ``holdoff_registers``, ``registers``
     - closed
   * - R4-4
     - The interface said that ``trig_strobe`` is 1 for every matching slot,
       which the holdoff breaks.
     - low
     - The text names the slots that the holdoff suppresses as the exception.
     - ``holdoff_timing``
     - closed
   * - R4-5
     - The row for commit and disarm in one write did not say what the write does
       to a holdoff in progress.
     - low
     - The row says that the write ends the holdoff at X+3, as a commit does.
     - ``holdoff_control`` (disarm during a holdoff with gaps, then a commit)
     - closed
   * - R4-6
     - Commit at, before and after a strobe's edge: the strobes at X+1 and X+2
       come from the old pattern and obey the holdoff, and the fresh slot at X+3
       is never held off and ends the holdoff.
     - none
     - Holds as written.
     - ``holdoff_control`` (commits next to strobes at H = 2)
     - closed
   * - R4-7
     - Commit during a holdoff, with a new pattern that matches and with one that
       matches nothing: the holdoff ends at X+3 and ``STATUS[1]`` reads 0 after
       it.
     - none
     - Holds as written.
     - ``holdoff_control``
     - closed
   * - R4-8
     - An old-pattern match in flight when a commit acts strobes at X+1 or X+2
       only if no holdoff holds it.
     - none
     - Holds as written.
     - ``holdoff_control``
     - closed
   * - R4-9
     - Disarm during a holdoff, and disarm then commit: the holdoff runs on over
       valid slots while disarmed, ``STATUS`` reads 2, ``TRIG_CTRL`` reads 0, and
       the commit ends it.
     - none
     - Holds as written.
     - ``holdoff_control``, ``holdoff_registers``
     - closed
   * - R4-10
     - Core reset during a holdoff clears L with the armed state at the edge
       after the first core-reset edge; an APB reset alone leaves the holdoff and
       ``HOLDOFF`` as they are.
     - none
     - Holds as written.
     - ``holdoff_resets``
     - closed
   * - R4-11
     - The invalid slot of a cursor change inside a holdoff lengthens it by one
       slot in time and not in valid slots.
     - none
     - Holds as written.
     - ``holdoff_timing`` (cursor changes inside the holdoffs)
     - closed
   * - R4-12
     - H = 0, 1 and 65535 with ``MASK`` = 0 and every slot matching: strobes on
       every valid slot, on every second one (counts 1, 3, 5, ...), and at counts
       1 and 65537.
     - none
     - Holds as written; the counter starts at 65535 and nothing wraps.
     - ``holdoff_timing``, ``holdoff_max``
     - closed
   * - R4-13
     - ``HOLDOFF`` written during a holdoff and at the edge of a strobe: the
       holdoff in progress keeps its length, and a strobe at X+1 or later starts
       one of the new length.
     - none
     - Holds as written.
     - ``holdoff_timing`` (HOLDOFF written at and just before strobe edges)
     - closed
   * - R4-14
     - Back-to-back matches after a holdoff: the (H+1)-th valid slot strobes and
       the H-th does not.
     - none
     - Holds as written.
     - ``holdoff_timing`` (matches placed around a holdoff of 5)
     - closed
   * - R4-15
     - The window count wraps at 2^48 during a holdoff; the holdoff does not read
       it.
     - none
     - Holds as written.
     - ``holdoff_timing`` (count still advances on held slots); the wrap itself
       is not reached by the bench
     - open
   * - R4-16
     - A slot that the holdoff suppresses gives ``trig_offset`` and
       ``trig_count`` = 0, and a later strobe's count counts every valid slot.
     - none
     - Holds as written.
     - ``holdoff_timing``
     - closed
   * - R4-17
     - ``STATUS[1]`` read at X returns L[X-1] != 0, so it reads 1 in the access
       right after a strobe that starts a holdoff.
     - none
     - Holds as written.
     - ``holdoff_registers``, ``holdoff_timing``
     - closed
   * - R4-18
     - An access in the first cycle after each reset reads ``HOLDOFF`` and
       ``STATUS`` as the reset table gives them.
     - none
     - Holds as written.
     - ``holdoff_resets``
     - closed
   * - R4-19
     - The 34 new flip-flops are scan flip-flops of the top's chains 12 and 14,
       and the scan ports do not change.
     - none
     - Holds as written.
     - the ECO top's scan shift (``make eco-scan-shift-top``, on trial 5 of
       run record 38: chains 12 and 14 shift 1,010 and 867 flip-flops with no
       wrong bit); the release build's shift is still to run
     - open

The review also found these parts of the plan sound: the adder widths at the
extremes (CTLE 18 bits, FFE 21 bits, S within 24), the slicer with thresholds
out of order, four register-file words for offsets 0 to 3, the top outline at
2.5:1 derived from the tile, the pin counts on the die and tile edges, the
pass-through bus on M6 with one repeater bank, top paths of about 400 um at
about 200 ps, the 60% split of tile budgets, the adaptation loop within 16
cycles and the 1% and 2% split of the drop limit.
