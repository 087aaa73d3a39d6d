Rems-TRIG specification
=======================

Rems-TRIG decodes the PAM4 stream of one oscilloscope channel and raises a
trigger when a programmed pattern of 32 symbols appears in it. It emulates a
reference receiver: a CTLE modelled as a 4-tap FIR, a feed-forward equalizer
(FFE) adapted by sign-sign LMS, a slicer with three thresholds and a Gray
demapper. The core clock ``clk`` is 1/24 of the 26.5625 GBd symbol rate, which
is 1.107 GHz (903 ps). In every cycle the block takes one window of 24 samples
with a valid bit and decides all 24 symbols, so the pipeline never stalls. Beside
the receiver it carries the 512-bit pass-through bus from the interpolator to the
eye-diagram accumulator.

The block is hardened on ASAP7 in two levels. The tile ``rems_tile`` owns two
adjacent symbol positions. It is hardened once and placed twelve times. The top
``rems_trig`` holds the tiles and every shared unit: the input and output
registers, the neighbour exchange, the LMS update, the pattern compare, the APB
register bank and the pass-through bus. There are no macros. The sample register
file of each tile is built from flip-flops and kept as its own module
(``sample_regfile``) through synthesis, so that every run record shows its area
and the worst slack of its read paths.

Every size is defined once in the package ``rems_pkg``, and no module is
instantiated with a parameter override. The FFE has ``FFE_TAPS`` taps, 6 in
this build, chosen from the first synthesis within the legal 4 to 6 (see
`Size`_). Figures in this document are given at 6 taps, and the general form
follows from ``NBR = FFE_TAPS - 1`` neighbour positions and ``FFE_TAPS + 1``
register-file positions.


Data flow
---------

Window t carries the samples s[24t+i] at positions i = 0 to 23, sample i on
``smp_data[8i+7:8i]``. Tile j (0 to 11) owns positions 2j and 2j+1. Every filter
is causal, so a tile needs only its own positions, lower positions of the same
window and the previous window. A position below 0 always means the previous
window (s[-1] is s[23] of window t-1).

The top registers each window at the west edge and sends every tile five
samples, positions 2j-3 to 2j+1. Each tile computes the CTLE output z of its two
positions and returns it to the top. The top sends every tile the z values of
the five positions below its own, which is the neighbour exchange. The farthest
of them, position 2j-5, comes from tile j-3, which for tile 5 is three columns
west. For positions below 0 the top keeps the previous window's samples
(positions 21 to 23) and CTLE values (positions 19 to 23, in the wrap
register), which reach tiles 0 to 2.

The tile writes seven z values (positions 2j-5 to 2j+1) into its register file
every cycle, reads them back for the FFE and for the LMS correlator, slices the
FFE output and returns two Gray symbols and a correlation sum. The top assembles
the 48-bit decoded symbol bus, sums the correlations, updates one FFE tap per
valid slot, broadcasts the taps to every tile and compares the decoded stream
against the pattern.


Pipeline and latency
--------------------

The top captures window s at a clk edge called n = T0(s). All work on that
window is called slot s, and every stage of a slot happens at a fixed edge after
n. In this document R[x] is the value that register R holds right after edge x.
Tile stages are named E0 to E12 after their edge.

======  =====  ==============================================================
Edge    Stage  Work for slot s
======  =====  ==============================================================
n       top    ``smp_data`` and ``smp_valid`` are captured (v(s) is the
               valid bit). Positions 21 to 23 of window s-1 move to the
               previous-window register.
n+1     E0     Tile pin registers take the five samples and the
               configuration (CTLE coefficients, cursor offset, thresholds,
               levels).
n+2     E1     CTLE products in carry-save form.
n+3     E2     ``ctle_out`` holds z of positions 2j and 2j+1.
n+4     E3     ``nbr_ctle`` pin registers take the neighbour values, and the
               tile's own two z values are delayed by one register to match.
n+5     E4     The register-file word at the write pointer takes all seven
               positions, and the write pointer advances.
n+6     E5     FFE read stage. Entries are read at the cursor offset,
               Booth partial products are formed with pre-encoded taps, and
               the rows are compressed to seven. The tile takes the LMS tap
               index.
n+7     E6     FFE output y is registered. The correlator read address is
               formed.
n+8     E7     ``sym_out`` and ``corr_out`` are registered.
n+9     top    ``sym_data`` and ``sym_valid`` are registered. Row sums of the
               correlation are formed. The window count advances if the slot
               is valid.
n+10    top    Total correlation S. Pattern compare at 24 alignments.
n+11    top    Tap accumulator update. ``trig_strobe``, ``trig_offset`` and
               ``trig_count`` are registered.
n+12    E11    Tile ``coef_taps`` pin registers take w_k = acc_k[15:7].
n+13    E12    The taps are Booth recoded. The new tap is used from here on.
======  =====  ==============================================================

The port latencies follow from the table. A window captured at edge n appears on
``sym_data`` at edge n+9 at cursor offset 0 and at n+10 at cursor offset 1. A
trigger on slot s appears at edge n+11. The pass-through bus takes exactly two
edges.

The adaptation loop is counted from the edge at which a sample enters a tile
(E0) to the edge at which the tap updated from it is in use in every tile (E12).
At cursor offset 0 the loop runs from n+1 to n+13, which is 12 cycles. At
cursor offset 1 the decided window entered the tiles one slot earlier, so the
loop is 13 cycles. The limit is 16 cycles, which leaves 4 and 3 cycles for any
gather or broadcast stage that the floorplan may need. A stage added later must
be entered in the table above and counted against this limit.

The FFE is split over two stages to fit the period. The read stage holds the
read, the Booth selection and four 3:2 compressor levels, which reduce the 31
partial-product rows (5N+1 with the correction row) to seven. The sum stage holds
the last reduction, the final add, rounding and saturation. At 5 taps the plan
estimated about 500 ps for the read stage and about 640 ps for the sum stage at
SS, against about 835 ps that are left after the setup uncertainty and OCV
derates. Compressing all 26 rows of 5 taps in the sum stage would have taken
about 855 ps. At six taps a fourth level was moved from the sum stage into the
read stage, because the sum stage missed by 39.6 ps with three while the read
stage had about 100 ps to spare. The slack of the placed tile replaces these
estimates (see `Size`_).


Arithmetic
----------

All values are two's complement. The definitions below are bit exact, and the
reference model implements exactly these.

=============  =====  =====================================================
Value          Width  Definition
=============  =====  =====================================================
s              8      Sample.
a0 to a3       8      CTLE coefficients with 6 fraction bits. a0 weighs
                      s[n], a3 weighs s[n-3].
CTLE sum       18     a0 s[n] + a1 s[n-1] + a2 s[n-2] + a3 s[n-3].
z              10     sat10(rnd(CTLE sum, 6)).
w_k            9      FFE tap k with 7 fraction bits, w_k = acc_k[15:7].
FFE sum        21     Sum over k = 0 to FFE_TAPS-1 of w_k z[n-k].
y              12     sat12(rnd(FFE sum, 7)).
T0, T1, T2     12     Slicer thresholds.
level          2      (y >= T0) + (y >= T1) + (y >= T2), signed compares.
R0 to R3       12     Target levels for the error.
e              13     y - R[level].
S              6      Sum over the 24 positions n of sgn(e[n]) sgn(z[n-k]),
                      -24 to 24.
acc_k          16     Tap accumulator, sat16(acc_k - S 2^m), m = 0 to 7.
=============  =====  =====================================================

The rounding function divides by 2^f and rounds to nearest with ties away from
zero::

    rnd(v, f) =   (v + 2^(f-1)) >> f          for v >= 0
    rnd(v, f) = -((-v + 2^(f-1)) >> f)        for v < 0

For example rnd(32, 6) = 1, rnd(-32, 6) = -1 and rnd(-31, 6) = 0. Saturation
clamps to the signed range of the width: sat10 to -512 .. 511, sat12 to
-2048 .. 2047 and sat16 to -32768 .. 32767. The function sgn(x) is -1, 0 or +1,
with sgn(0) = 0.

The widths are sized for the extremes. The CTLE sum reaches 4 x 128 x 128 =
65,536 with every sample and coefficient at -128, which needs 18 bits, and z then
saturates to 511. The FFE sum reaches 6 x 256 x 512 = 786,432, which needs 21
bits. The largest accumulator step is 24 x 2^7 = 3,072.

The slicer counts the thresholds that y reaches, so it gives a defined level
even if the thresholds are programmed out of order. Levels 0, 1, 2 and 3 map to
the Gray symbols ``00``, ``01``, ``11`` and ``10``.

With the reset values (a0 = 64, w_0 = 128, every other coefficient 0) the CTLE
and the FFE pass the samples through unchanged (z = s and y = z). Because the
FFE is causal, you place its main cursor with the initial taps. With the largest
tap at k = c, the decision at position n mainly reflects symbol n - c, and the
decoded stream lags by c symbols.


Cursor offset and slot validity
-------------------------------

The register file holds four words, one per window, each with the seven positions
of the tile. Read offsets count back from the word written last, so offset 0
reads the newest window. The FFE of slot s reads at the cursor offset c_s
(``CTRL.cursor``, 0 or 1) and so decides window s - c_s. The correlator of the
same slot reads two cycles later, after two more words have been written, so it
reads at offset c_s + 2 to reach the same window. This alignment delay is
derived from the cursor offset in the tile and has no register of its own. The
deepest read is offset 3 (cursor offset 1), which sets the file at four words.

Entry 7w + i of the file (28 entries of 10 bits) holds position 2j-NBR+i of
word w. The seven write ports all write the word at the write pointer, and the
fourteen read ports (twelve for the FFE, two for the correlator) take full 5-bit
entry addresses from registers. The Rems-TRIG requirements describe the planned
5-tap file (24 entries, six write and twelve read ports), and the 6-tap build
has 28 entries with seven write and fourteen read ports. Each word has its own
clock gate. The file is built from flip-flops only, without latches.

The decided window and the window before it must both be valid, because the
CTLE and the FFE of the low positions reach into the previous window. A slot is
valid when::

    dvalid(s) = v(s - c_s) and v(s - c_s - 1) and (c_s == c_(s-1))

Windows captured during or before a core reset have v = 0, and the c_(s-1) of
the first slot after a core reset is the reset value 0. For a valid slot,
``sym_valid`` is 1 and ``sym_data`` carries the Gray symbols of window s - c_s,
symbol i on ``sym_data[2i+1:2i]``. For an invalid slot both are 0.

A change of the cursor offset makes exactly the first slot that uses the new
offset invalid. From 0 to 1 that slot would repeat the window decided by the
slot before it. From 1 to 0 a window is skipped, and the invalid slot marks the
gap, so that no pattern alignment spans it.

Each configuration value is sampled at a fixed edge of the slot. The reference
model uses exactly these edges, with n = T0(s).

==========================  ========================  ===========================
Item                        Value used by slot s      Path
==========================  ========================  ===========================
Cursor offset c_s           ``CTRL.cursor[n]``        Tile pin register at n+1,
                                                      with the samples.
CTLE coefficients           ``CTLE[n]``               Tile pin register at n+1.
FFE taps w_k                acc_k[n+3]                Pin register at n+4, Booth
                                                      register at n+5, read stage
                                                      n+5 to n+6.
Thresholds and levels       ``THRESH``, ``LEVEL``     Tile pin registers follow
                            at n+6                    the top's registers at
                                                      every edge.
LMS tap k(s)                tap_sel[n+5]              Tile takes it at n+6 and
                                                      reads the correlator
                                                      entries during n+7 to n+8.
Adaptation enable, step m   ``CTRL`` at n+9           Copied into the LMS at
                                                      n+10, applied at the
                                                      update edge n+11.
Pattern, mask, armed        Committed values at n+9   Used at the compare edge
                                                      n+10.
Holdoff H, counter L        ``HOLDOFF`` and L at      Decided at the strobe edge
(release 1.5)               n+10                      n+11.
==========================  ========================  ===========================

The tile's configuration pin registers capture the top's registers at every
edge, without an enable. Note that z of each window is computed with the CTLE
coefficients of its own slot, so the first slot after a coefficient change
combines new z of its own window with old z of the previous window.


LMS adaptation
--------------

The LMS updates one tap per valid slot, in turn. The tap selector ``tap_sel``
resets to 0 and, at edge n+6 of slot s, advances to (tap_sel + 1) mod
``FFE_TAPS`` when dvalid(s) is 1 and holds otherwise. The tap of the next slot is
therefore k(s+1) = k(s) + dvalid(s). The selector advances on valid slots
whatever the adaptation enable is, and the tap index travels with its
correlation sum through the gather stages. Because one invalid window makes two
slots invalid, a selector that advanced on every slot would starve the same two
taps under gaps that repeat every ``FFE_TAPS`` windows.

Every tile reads z at position p - k(s) of the decided window for each of its
positions p. Positions below 0 come from the neighbour entries of that word,
which for tiles 0 to 2 hold the previous window. The tile returns the sum of
its two sign products on ``corr_out`` (-2 to 2). The top adds the twelve sums in
two row sums at n+9 and the total S at n+10.

At edge n+11 of slot s the accumulator of tap k(s) is updated when dvalid(s) is
1 and ``CTRL.adapt_en`` was 1 at edge n+9::

    acc_k(s) <= sat16(acc_k(s) - S(s) * 2^m)      m = CTRL.step at n+9

The LMS takes both fields from a copy of its own, which is loaded at every edge,
so the update at n+11 sees ``CTRL`` as it stood after edge n+9.

An update of a slot that is invalid, or that meets ``adapt_en`` = 0, is dropped
and never applied later. Adaptation is off after reset, so you can load initial
taps through the ``TAP_k`` registers before you enable it. If an APB write to
``TAP_k`` takes effect at the edge at which the LMS updates ``acc_k``, the write
wins and the update is lost.


Trigger
-------

The pattern compare looks for 32 symbols p[0] to p[31] (p[0] is the earliest)
under a mask mk[0] to mk[31], where mk[i] = 1 compares symbol i and mk[i] = 0
ignores it. At slot s it examines the decoded stream of slots s-2, s-1 and s.
Alignment a (0 to 23) is the 32 symbols that end at position a of slot s,
x[0] to x[31], at stream positions 24s + a - 31 to 24s + a. Alignments 0 to 6
span slots s-2, s-1 and s, and alignments 7 to 23 span slots s-1 and s.

Alignment a matches when every slot that it spans is valid and, for every i,
mk[i] = 0 or x[i] = p[i]. If the compare is armed and any alignment matches,
edge n+11 sets ``trig_strobe`` = 1, ``trig_offset`` = the lowest matching
alignment and ``trig_count`` = the window count of slot s. Otherwise all three
are 0. In release 1.4 the trigger fires on every slot that matches while
armed, with no holdoff. Release 1.5 adds the holdoff of `Trigger holdoff
(release 1.5)`_, which with H = 0 leaves this behaviour unchanged.

The window count is 48 bits wide and wraps. It counts valid slots since the
core reset, and the count of slot s is the number of valid slots before s, so
the first valid slot has count 0.

You write the pattern and mask into holding registers, which have no effect on
the compare. A commit loads the holding registers into the compare and arms it,
in one core edge. A disarm clears the armed state. The compare is disarmed from
reset until the first commit. A commit takes the holding registers as they stand
at the edge at which it acts (`Transfers between the clocks`_). Only one access
is in flight at a time, so every earlier write to a holding register is
included, also when the commit is the very next access. A commit only replaces
the pattern. The stream history of slots s-1 and s-2 is kept, so a match that
spans the commit edge can fire in the first compare after it.

As an example, with ``MASK`` = 0 every alignment whose slots are valid matches.
The trigger then fires with offset 0 when slots s-2 to s are valid, and with
offset 7 when only s-1 and s are valid.


Trigger holdoff (release 1.5)
-----------------------------

Release 1.5 adds the usual oscilloscope holdoff, which keeps one event from
triggering again and again. ``HOLDOFF[15:0]`` holds H, counted in valid slots
(0 to 65535, reset 0). After a slot strobes, the next H valid slots give no
strobe, whether they match or not, and the earliest slot that can strobe again
is the (H+1)-th valid slot after it. Invalid slots are not counted, so the
invalid slot of a cursor change lengthens a holdoff by one slot in time but
not in valid slots. A slot that the holdoff suppresses gives ``trig_strobe``,
``trig_offset`` and ``trig_count`` = 0, as a slot that does not match. The
window count still advances on every valid slot, held off or not, so
``trig_count`` of a later strobe keeps its meaning, and ``trig_offset`` is the
lowest matching alignment of the slot that strobes. While H = 0 and no holdoff
is in progress, no slot is held off, so with H = 0 since the core reset the
trigger's outputs are release 1.4's in every cycle. The register interface
differs from release 1.4 in three places only: ``ID`` reads 0x5254_0602,
0x090 is a listed register, and ``STATUS[1]`` reads the holdoff.

The holdoff is a down counter L in the trigger (16 bits, cleared by the
trigger's own core reset register, like the armed state). It is decided at the
strobe edge n+11 of slot s from registers as they stand after edge n+10: the
slot's hits, its valid bit dvalid(s) (which the window count holds in
``count_valid``), L and the second of the commit's two delay registers::

    fresh(s)   = a commit acted at edge n+9 (so slot s is the first compared
                 with the committed pattern)
    held(s)    = L[n+10] != 0 and not fresh(s)
    strobe(s)  = (some alignment of slot s hit while armed) and not held(s)
    L[n+11]    = H[n+10]      if strobe(s)
               = 0            else if fresh(s)
               = L[n+10] - 1  else if dvalid(s) and L[n+10] != 0
               = L[n+10]      otherwise

H[n+10] is ``HOLDOFF`` as it stands after edge n+10. A holdoff in progress is
one with L != 0, and ``STATUS[1]`` reads it (a read at edge X returns
L[X-1] != 0). ``TRIG_CTRL`` reads as before, the armed state alone.

The edges follow from the access at core edge X (`Transfers between the
clocks`_):

- A ``HOLDOFF`` write at X gives H[X], so a strobe at edge X+1 or later
  (T0(s) >= X-10) starts a holdoff of the new length. A holdoff in progress
  keeps the length that it started with; a write of 0 does not end it.
- A commit acts at X+1, and the first slot compared with the new pattern has
  T0(s) = X-8 and its strobe edge at X+3. Two registers carry the commit from
  X+1 to that slot's decision, so it is fresh(s): it is never held off, and
  the holdoff then in progress ends at X+3 (L[X+3] = 0, or H[X+2] if the slot
  strobes). Slots compared with the old pattern, whose strobes are at X+1 and
  X+2, still obey the holdoff in progress and start their own, which the fresh
  slot then ends. When a slot strobes at X+1, the edge at which the commit
  acts (possible only if no holdoff was in progress), the slot at X+2 is held
  off when H >= 1, and the fresh slot at X+3 ends that holdoff. A write of
  ``TRIG_CTRL`` with both bits set is a commit, and ends a holdoff in the same
  way.
- A disarm clears the armed state at X+1 and leaves L as it is: the holdoff
  runs on over the valid slots that follow, armed or not, and a later commit
  ends it as above.
- A core reset clears L with the armed state, at the edge after the first
  core-reset edge. An APB reset alone leaves it as it is.
- With H = 65535 the counter starts at its largest value and counts down to
  0; nothing wraps. The window count wraps at 2^48 as before, which the
  holdoff does not read.

The holdoff adds 34 flip-flops to the top: ``HOLDOFF`` (16) in the register
bank, L (16) and the commit's two delay registers in the trigger. Like the
strobes of the register bank they are scan flip-flops of the top's own chains:
the register bank's in chain 12 (west zone), the trigger's in chain 14 (east
zone). ``HOLDOFF`` and L load through an enable mux and have no clock gate, so
the functional ECO adds no clock gate to the clock tree.

``ID`` gives revision 0x02 in its low byte, 0x5254_0602 at 6 taps, so that
software can tell a release 1.5 block from release 1.4 (0x5254_0601).

Pass-through bus
----------------

``pass_out`` is ``pass_in`` delayed by exactly two clk edges. The first register
stage sits in the west zone and the second in the east zone. The stages have no
reset and no enable, and the bus keeps passing data through either reset.


Resets
------

Both resets are asynchronous inputs, active low, and either may be asserted at
any time. Each passes through a two-flop synchronizer in its own clock domain.
Every register resets synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. The synchronized core reset is active high and is
distributed by a register to each tile's ``rst`` port, where it is registered
again at the pin. The top's registers take their reset values at every clk edge
at which the synchronized core reset is asserted. The first of these, called the
first core-reset edge, is the third rising clk edge after ``rst_n`` falls in RTL
simulation, and can be one edge later in silicon. Datapath registers have no
reset, and their contents are ignored until valid windows have passed through
them.

The LMS and the trigger are placed far from the synchronizer, at the middle and
the north-east end of the die. Each takes the synchronized core reset through a
register of its own, so their registers enter and leave the reset one edge after
the rest of the top. Their outputs ``trig_strobe``, ``trig_offset`` and
``trig_count`` are therefore cleared at the edge after the first core-reset
edge.

The core side of the APB bridge performs an access only at an edge at which the
synchronized core reset is deasserted. The pclk side sends no new request while
its synchronizer shows the core in reset, and ends a waiting request with an
error when it sees the reset. It sees the reset state a few pclk cycles late, so
the core side's rule is the one that holds at every edge. After a core reset an
access can be performed at the first edge after the last core-reset edge at the
earliest, which is the last edge at which the LMS and the trigger are held in
reset. The strobes of a ``TAP_k`` write, a commit and a disarm pass through one
register, as the reset of these two units does, so they act at the next edge,
the first at which the units are out of reset.

The decoded-symbol registers have no reset. They take ``sym_valid`` from the
last stage of the slot valid pipeline (``stage_valid[8]`` in ``slot_valid``),
and ``sym_data`` is loaded with 0 whenever that bit is 0. The slot valid
pipeline takes the synchronized core reset directly, like the register bank, and
is cleared at the first core-reset edge, so ``sym_valid`` and ``sym_data`` are 0
from the edge after. The pipeline has no placement fence, and the placer sets
where its stages sit between the input registers in the west zone and the LMS
and decoded-symbol registers that it feeds.

.. list-table::
   :header-rows: 1
   :widths: 12 18 35 35

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 8 pclk cycles (80 ns)
     - Every core register: configuration, taps, holding and committed
       pattern, armed, tap selector, window count, valid and cursor history,
       the core side of the APB bridge. In release 1.5 also ``HOLDOFF`` (at
       the first core-reset edge), the holdoff counter and the commit's
       delay registers (at the edge after). ``sym_*`` and ``trig_*`` are 0
       from the edge after the first core-reset edge.
     - Pass-through bus, datapath contents, the pclk side.
   * - ``presetn``
     - 4 pclk cycles (40 ns)
     - The pclk side of the APB bridge. ``apb_ready``, ``apb_slverr`` and
       ``apb_rdata`` are 0 once the synchronized reset is in effect.
     - Every core register.

The minimum length of ``rst_n`` is set by the slower clock. The pclk side must
see the core reset, or a request that was waiting in the handshake would be
carried out after the core leaves reset. A reset of 8 pclk cycles is seen by the
two-flop synchronizer for at least 6 cycles, enough for the pclk side to drop
its request and for the core side to return its acknowledge. In clk cycles the
same 80 ns is about 88 cycles, far more than the four edges that carry the
reset to the tile pin registers and the three that carry it to the LMS and the
trigger. The minimum length of ``presetn`` covers its two-flop synchronizer and
two cycles in reset, in which the request drops and the core's acknowledge
returns to 0 before the next access can start.

No port accepts a transfer while the logic behind it is in reset. A window
captured at an edge at which the synchronized core reset is asserted has
v = 0, whatever ``smp_valid`` is. The Rems-TRIG interface, section Requests
that meet, gives the first window taken after the reset. At cursor offset 0 the
first valid slot is that of the second of two consecutive valid windows taken
after the reset. The APB side is described in `Transfers between the clocks`_.

When both resets are asserted together, each does what it does alone. After
both have ended, the core registers hold their reset values and the APB bus is
idle. Because the pclk side sees the end of the core reset through its own
synchronizer, an access that starts within 4 pclk cycles after ``rst_n`` rises
may end either way, with ``apb_slverr`` and no effect or as a normal access.


Transfers between the clocks
----------------------------

``pclk`` (100 MHz or slower) is asynchronous to ``clk``. Every APB access, to a
listed or an unlisted address, is carried to the core domain by a four-phase
request and acknowledge, with address, data and direction held for the whole
handshake. Every register of the register bank is in the core domain. Each side
sees the reset state of the other through a two-flop synchronizer, and the core
side serves no request while either side is in reset.

The access is timed from the pclk edge P. P is the first rising pclk edge at
which ``apb_sel`` and ``apb_enable`` are both sampled high while the pclk side is
out of reset. After ``presetn`` rises, the earliest P is the third pclk edge,
because of its synchronizer. The request is launched at P. The core side passes
it through two flops, and the access is performed at the edge at which the
second flop is 1 and the core's acknowledge is still 0. That edge, called X, is
the third rising clk edge strictly after P. A read returns R[X-1], and a write's
new value is R[X]. A write to ``TAP_k``, a commit and a disarm act one edge
later, at X+1, because the register bank registers their strobes before they
cross the die to the LMS and the trigger. This is exact in RTL simulation. In
silicon the first synchronizer flop can resolve one clk cycle later.

The whole handshake (request up, acknowledge up, request down, acknowledge down)
finishes before ``apb_ready`` is raised, so the pclk side is idle when the next
access starts. The Rems-TRIG interface, section APB timing, gives the timing at
the ports.

An access that meets the core reset never hangs the bus. It completes with
``apb_slverr`` = 1, ``apb_rdata`` = 0 and no effect, except in the two windows
that the Rems-TRIG interface gives in section Requests that meet, where the
outcome is free. The outcome of every request that can meet another is listed
in the Rems-TRIG interface, section Requests that meet.


Scan and clock gating
---------------------

Scan is full, and every flip-flop is a scan cell, the pass-through and
synchronizer flops included. Chains are kept per clock domain, and the top has
16 chains.

========  =========  ==========================================================
Chains    Clock      Content
========  =========  ==========================================================
0 to 11   ``clk``    Chain j runs through tile j, one chain a tile (1,245 flops
                     in the first placed 6-tap run).
12 to 14  ``clk``    The top's own clk flops, stitched by the flow.
15        ``pclk``   The pclk side of the APB bridge and its synchronizer.
========  =========  ==========================================================

In the RTL the tile ``scan_out`` and ``scan_out[12]`` to ``scan_out[15]`` of the
top are tied to 0, and scan insertion connects them.

Clock gates are the ICG cell ``ICGx1_ASAP7_75t_L`` behind the ``clock_gate``
wrapper, with the test enable on ``scan_en``, so every gate is open in shift.
They gate the register-file words (one gate a word), the configuration
registers other than release 1.5's ``HOLDOFF``, the tap registers, the LMS accumulators and the pattern registers. A gated register that
has a reset value gets its gate enabled by its load enable or by the core reset
as its unit receives it, because a synchronous reset needs a clock edge.
Synchronizers are behind the ``sync_bit`` wrapper (two flops, one bit).


Clocks, modes and corners
-------------------------

========  ========  =========  ===============================================
Clock     ``func``  ``shift``  Port
========  ========  =========  ===============================================
``clk``   903 ps    10 ns      West edge. The block receives the divided core
                               clock itself and has no divider.
``pclk``  10 ns     10 ns      South edge, asynchronous to ``clk``.
========  ========  =========  ===============================================

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, each with 5% OCV. The
setup uncertainty is 27 ps and the hold uncertainty 8 ps. In ``shift``,
``scan_en`` is 1 and the two domains shift separately.

The clk distribution is drawn from the floorplan. A trunk of placed buffers
runs along the spine as a binary tree from its centre, and eight taps hang
from it: one for each column of two tiles and one for each end zone. Every tap
is the same number of stages and the same length of wire from the ``clk``
port.

==============  ======================  ============  =========================
Stage           Cell                    Place         Wire to the next stage
==============  ======================  ============  =========================
Port buffer     BUFx16f                 West edge,    Half the spine, M6
                                        at the spine
Repeater        BUFx16f                 Quarter of    Half the spine, M6
                                        the die
Root            BUFx16f                 Centre of     Two column pitches (133 um)
                                        the spine     east and west, M6
Level 1         BUFx16f, two            Two pitches   One pitch (66 um) east and
                                        out           west, M6
Level 2         BUFx16f, four           Three and     Half a pitch (33 um), M6,
                                        one pitch     and into the edge lane for
                                        out           the end zones, M6 and M7
Tap             BUFx16f, eight          Each tile     Tile buffers, local tree
                                        column, each
                                        edge lane
Tile buffer     BUFx24, one a tile      Between the   To the tile's clk pin
                                        tap and the
                                        pin
==============  ======================  ============  =========================

The trunk's nets, from the port buffer to the taps, carry a non-default rule
of 0.16 um wide wires (five times the minimum, the first width of the
technology's width table above it) spaced 0.064 um on M6 and M7, and the
trunk is routed before the signal nets (below). Each column tap drives the two tile buffers of its column,
which stand alike half way between the spine's middle and the tile pins, so
the twelve tiles see the same clock. The end zones' taps stand in the 3 um
lane at the die edge, half a pitch of wire from their level-2 node, near the
middle of the zone's registers.

The top's registers hang on local trees under the taps: those west of the
tiles under the west tap, those east of them under the east tap, and those in
the spine under the column tap nearest in x. The tree builder builds only
these local trees, each from its tap's net (end zones) or from a BUFx12f
local root beside the tap (columns), and the clock gates' outputs. Each local
tree is then matched to the tiles' registers, whose clock is the tap's arrival
plus the tile buffer and the tile's insertion delay from its view. BUFx12f
delay buffers at the tap, in front of the local tree, bring the mean of its
registers within half a buffer (10 ps at SS) of the tiles' registers. If a
local tree were later than the tiles, each tile buffer would get the same
buffers in front instead.

One step of the earlier tree stays, for a cause of its own. The tree builder
builds each listed net alone, so a clock gate's registers are not balanced
against the free registers of the same local tree. After the tree, a balance
step therefore puts a buffer in front of each leaf buffer and clock-gated
register group whose registers are clocked more than 20 ps before the tiles'
registers at SS, and delays no tile. Measured against the mean of the top's
registers instead, which the end zones' aim below makes later, the step
delayed every tile by 27 ps and undid that aim (run record 26). A group is
delayed only while every
path that starts at it keeps 30 ps of setup slack, because a later clock takes
time from the paths that start there. The routed ECO keeps every clock wire
and makes no balance. The pclk tree serves only the APB side of the bridge at
the south end of the west zone and is built by the tree builder from its
port.

The placement estimate after the tree takes every clock wire as M5, while the
end zones' long local branches route on M6 and M7. On the final top of run
record 28, with no tile delayed, their registers came 14.8 ps (west) and 15.6
ps (east) earlier against the tiles' registers than the estimate had put them,
so the tree aims the end zones' local trees 15 ps after the tiles' registers.
With delay buffers of about 18 ps at the tap, that is one buffer at each end
tap.

The global router took the trunk's branches onto M4 or over the tile rows when
it routed the trunk with every other net. The clock tree stage therefore ends
with a global route of the trunk's nets alone on M6 and M7, and the global
route stage keeps those guides and puts them back after each of its routes.

The distribution is held to these targets:

==========================  ====================  ==============================
Item                        Target                Reason
==========================  ====================  ==============================
Clock slew at a register    60 ps at TT           The sign-off's limit on ASAP7.
Tiles' clock pins           within 10 ps of each  The 5% OCV already takes about
                            other at SS           10 ps from the 200 ps between
                                                  a tap and a tile's registers;
                                                  a skew below it costs no more.
Port registers              within 20 ps of the   Under half of the sign-off's
                            mean at every corner  45.2 ps (5% of the period),
                            on the routed top     which leaves the other half
                                                  for what the route and the
                                                  routed ECO change. The port
                                                  budgets count from the mean.
Insertion at the tiles'     at most 350 ps at SS  The 5% late and 5% early OCV
clock pins                                        cost 10% of the clock path
                                                  that two registers do not
                                                  share. With 350 ps to a pin
                                                  and 140 ps in the tile, that
                                                  stays under 40 ps (4.4% of
                                                  the period) between any two
                                                  registers.
==========================  ====================  ==============================

The top's stage report (``report_top.tcl``) gives these figures, each tap's
registers against the tiles' registers and the spread of the port registers,
at every corner, and each run record quotes them.

Hold is repaired to 8 ps beyond the 8 ps uncertainty after the tree and at
global route. On the routed database the margin is 10 ps. After its repair the
ECO routes again, from an incremental global route, only the nets whose pins
changed and the nets whose M1 or M2 wire or lower vias lie within 0.3 um of a
new or changed cell. Every other net keeps its wires and patches, every clock
net whose pins the ECO did not change among them, so only the data side of a
hold path moves, mostly in the new nets that the repair reads as short. The
repair leaves every clock net's driver as it is, since a resized driver
changes its pins and its net would be routed again (one net in run record
27). The margin guards the endpoints that the repair leaves near it. Repaired
to 18 ps on release 1.3's routed top, those left under 20 ps lost at most
3.0 ps at FF and those under 30 ps at most 5.2 ps (run record 34); repaired
to 10 ps on the same top, those under 12 ps lost at most 1.7 ps and those
under 22 ps at most 2.4 ps, and every endpoint kept +9.7 ps (run record 35;
the clean build of release 1.4, run record 36, gave the same figures).
The margin is the +5 ps of hold that a release keeps at FF plus twice the
larger loss at 10 ps, rounded up. Endpoints far above the margin can lose
more: the output ``sym_data[23]`` lost 18.3 ps at 18 ps (from +84.5 ps) and
20.1 ps at 10 ps; one other endpoint lost over 10 ps at 10 ps, none at 18 ps.
The ECO's log gives
these figures for each build.
OpenROAD's extraction rewrites every wire of the session's database and drops
the detailed router's patch rectangles (its minimum-area patches), so no stage
that writes a database extracts before it has written. The ECO reads the
route's parasitics from an extraction in a session of its own, and it fails
when its DEF holds no patch or a held net's wires or patches changed.
The routed repair keeps 25 ps of setup slack. It places one
round of delay cells, each only where the path's setup slack exceeds 4.5 times
the cell's delay at FF plus those 25 ps, because a new cell's net has no
extracted parasitics until the route and reads as short. For the same reason
each new hold cell of the routed repair moves to the centre of its loads
before the route, so that it drives a short net and the original driver keeps
its wire. A cell whose loads share a placement group joins that group first,
because an exclusive region such as the input stage's keeps out every cell of
another group (run record 32).

Cells are LVT, and SLVT is used only where timing needs it (the FFE sum stage
first). The top takes SLVT only in a swap on its routed database, where the
cells of paths under 15 ps of setup slack at SS, and the drivers of pins over
300 ps of slew, change flavour and keep their wires. No swap may leave a path
under 10 ps of hold. SLVT is limited to 32% of the cells at each level, because the channel
shares a leakage budget with the instrument. The project's own script counts
the share at each level.


Floorplan
---------

The tile outline is derived from the synthesized cell area, and the top's
outline from the tile. Both are fixed at RTL freeze.

Tile
~~~~

The first synthesis at 6 taps gave 2,194 um2 of cells. The floorplan sizes the
core at 1.08 times the synthesized area over 52% utilization (cells and taps over
the core), because scan flip-flops, port buffers and placement repair add about
4% and the clock tree and hold repair are allowed another 4%. This gives about
4,556 um2, which at an aspect of 1:1.5 is a core 55.1 um wide and 82.6 um tall.
With four rows (1.08 um) around the core the tile is 57.3 x 84.8 um, as in the
6-tap floorplan run.

All tile pins lie on the edge that faces the spine. A tile has 296 pins at 6
taps (268 inputs, 28 outputs). They are placed on M3 in groups that follow the
pipeline, at a pitch of 0.18 um (five 36 nm tracks), which spans 54 um of the
55.1 um edge. The register file sits between the two FFE adder trees to keep
its read paths short.

Top
~~~

The twelve tiles are placed in two rows of six in ring order, so that every
exchange is local. Tiles 0 to 5 run west to east in the north row, and tiles 6
to 11 run east to west in the south row. Tile 11 is thus across the spine from
tile 0, and tile 6 from tile 5. North tiles are placed R0 with their pins on the
south edge, and south tiles are mirrored (MX) with their pins on the north edge.

======================  ==========  ===========  ===========================
Item                    Width (um)  Height (um)  Derivation
======================  ==========  ===========  ===========================
Tile                    57.3        84.8         See above.
Channel between tiles   10          84.8
Spine                   393.8       12
Tile array              393.8       181.6        6 x 57.3 + 5 x 10 wide,
                                                 2 x 84.8 + 12 tall.
End zone                30.1        181.6        (453.9 - 393.8) / 2
Die                     453.9       181.6        2.5 x 181.6
======================  ==========  ===========  ===========================

The die is about 82,000 um2 at 2.5:1, long side west to east. The height is set
by the tiles and the width by the aspect, and what is left forms the two end
zones. The zones are set by the aspect, not by area. The top's 17,000 cells
(about 2,000 flip-flops and 15,000 logic cells) need about 2,200 um2 against
about 10,900 um2 in the two zones, which leaves room for the 707 pins of the
west edge. Channels of 10 um and the 12 um spine stay within
the 12 um channel limit.

With the origin at the south-west corner of the die, tile column c (0 at the
west) starts at x = 30.1 + 67.3c um. The north row starts at y = 96.8 um and
the south row at y = 0.

The west zone holds the input registers, the previous-window register, the
first pass-through stage and, at its south end, the APB register bank. The east
zone holds the decoded-symbol registers, the second pass-through stage and, at
its north end, the pattern compare and the trigger registers. The spine holds
the LMS (at its centre), the gather adders and the wrap register. The strobes
and resets that reach the LMS and the trigger start at a register, so that their
wire across the die has a whole period and no logic in front of it. The register
bank registers the strobes of ``TAP_k`` writes, commits and disarms, and the LMS
and the trigger each take the core reset through a register of their own.
``CTRL.adapt_en`` and ``CTRL.step`` end at a register inside the LMS for the
same reason, because the update spends its own period on the shift, the
subtraction and the saturation. The decoded-symbol registers need no reset (see
`Resets`_). Buses that run the length of the die (sample distribution,
configuration and taps) use M6 over the tile rows and drop into the spine at
each tile's pins, so that the spine's own tracks serve the tile connections.
Each such bit runs as one wire with one
buffer in the spine at each tile column that it reaches, chained outward from
its driver, so that any cut across the die crosses it once. The chain's
driver is at least an INVx4 or a BUFx4f, or else drives the chain through a
buffer of that size beside it. The LMS selects the
accumulator that an APB read addresses, so that 16 bits return to the register
bank instead of all 96.

The tile's abstract blocks M1 to M5 over the whole tile. The top reads a copy of
it without the M5 obstruction and blocks M5 over each tile with a routing
blockage of the same size, because the global router halves M6 over a macro
whose abstract blocks the layer below, and M6 is the only horizontal layer over
the tile rows. The detailed router sees the same keep-out either way.

Pins and layers
~~~~~~~~~~~~~~~

======  =====  ===============================================================
Edge    Pins   Ports
======  =====  ===============================================================
West    707    ``clk``, ``rst_n``, ``smp_data``, ``smp_valid``, ``pass_in``
East    561    ``pass_out``, ``sym_data``, ``sym_valid``
North   54     ``trig_strobe``, ``trig_offset``, ``trig_count``
South   116    APB and scan ports
======  =====  ===============================================================

Pins on the west and east edges use the horizontal layers M4 and M6, and pins on
the north and south edges the vertical layers M5 and M7. Tiles route on M1 to M5.
The top routes signals up to M7, and M8 and M9 carry power only. The pass-through
bus crosses the array on M6 between the two end zones, with one repeater bank in
the middle channel. At about 200 ps per 400 um the 394 um crossing
takes about 200 ps plus the repeaters, well inside the period.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

A tile carries its grid on M1, M2 and M5, and its M5 straps are its power pins.
The top's grid is on M8 and M9 and reaches the tiles through M6 straps that cross
each tile's M5 straps.

The static drop limit of 3% of the supply per rail is shared between the levels,
because their drops add. A tile is given 1%, from its M5 pins to its cells, and
the top 2%, from the feed points to the tile pins and the top's own cells. The
drop is measured from feed points on M9 that stand for the chip's bumps. They are
spread evenly over the die, with at least one VDD and one VSS point over every
tile.

The top's drop analysis must include the supply current of each tile. That
current is taken from the tile's power in the workload run and applied at the
tile's power pins. The analysis fails if any tile draws no current, because a
tile without current would hide most of the load on the top's grid.


Timing budgets
--------------

The top's port budgets come from the Rems-TRIG requirements, section Targets.
The time left inside is the period less the outside delay and the 27 ps setup
uncertainty.

Every port budget, at the top and at the tile, counts from one clock
reference. At each corner it is the register of that level whose clock
arrival lies nearest the mean arrival over the level's own registers, where
a register's arrival is taken midway between its early and late arrival. At
the top the tiles' registers are not counted, because the top's flow and
sign-off read each tile as a macro. Flat timing reads the tiles as netlists
and must leave their registers out too, so the top's SDC does that by name
when it finds the tiles as hierarchy. The top's SDC, its sign-off and flat
timing therefore count from the same register. Counting the tiles' registers
as well would move the reference about 11 ps earlier at SS and at FF, which
takes that much hold slack from every input register.

============================  ==================  ===========  ==================
Ports                         Outside delay       Time inside  Port register
============================  ==================  ===========  ==================
``smp_data``, ``smp_valid``   input 406 ps        470 ps       West zone
``pass_in``                   input 361 ps        515 ps       West zone
``pass_out``                  output 452 ps       424 ps       East zone
``sym_data``, ``sym_valid``   output 361 ps       515 ps       East zone
``trig_*``                    output 497 ps       379 ps       North end of the
                                                               east zone
APB                           4.0 ns in and out   5.97 ns      South end of the
                                                               west zone
``scan_*``                    half the period                  South edge
============================  ==================  ===========  ==================

The trigger outputs have the least time, which is why the trigger sits at the
north end of the east zone next to its pins. In ``shift`` every functional port
is given 40% of the 10 ns period outside the block.

The first split of the tile budgets gives the top 60% of the period on its side
of every tile pin. A tile input therefore has an input delay of 542 ps, and a
tile output an output delay of 542 ps (60% of 10 ns in ``shift``). The tile
keeps 361 ps less the uncertainty (334 ps) between a pin and its pin
register, and needs far less, because every tile input and output is registered
next to its pin. Scan ports of the tile get half the period. Paths between two
tiles and between the top and a tile are also timed flat across the hierarchy.

The tile's Liberty views are written one corner a session, and none may be
kinder than flat timing for the check that binds at its corner. Each input's
setup and hold check is a table over the slew at the tile's clock pin (0 to
80 ps) and at the input (0 to 320 ps), since the top drives the tile's inputs
with 10 to 185 ps and its clock pin with about 20 ps. Each check holds what
the 5% OCV takes from the path between the pin and its register, because the
top derates a macro's delays but not its check values. Each clock-to-output
delay is a table over the clock pin's slew and the load, without derates,
which the top applies. One table serves the top's late and early paths, so the
SS view takes the late paths inside the tile, where setup binds, and the TT
and FF views the early paths, where hold binds. The other check of each corner
reads the tile through arcs of the other kind, which are kinder by the spread
between the tile's late and early paths to an output (about 15 ps at SS);
flat timing covers it at SS and FF. The output transitions and the clock
insertion arcs stay as written at a clock slew of 0.
The top's hand-off views are written the same way over the same slews, which
cover a chip's clock within the 60 ps limit and any data slew up to the
cells' maximum transition of 320 ps.
The longest top paths run about 400 um, at about 200 ps, against the 542 ps of
the budget.

Paths between the clocks have no hold check and a bound of their own. A
request, an acknowledge or a reset state has one period of the receiving clock
to reach its synchronizer. The held address, data and direction of an APB
access have 1.5 core periods from their pclk edge to any core register: the
access edge X comes two core edges after the edge at which the request's first
synchronizer flop takes it (`Transfers between the clocks`_), so half a period
is left for the clock skew between that flop and the registers that take the
words. The response has one pclk period.


Size
----

``FFE_TAPS`` was set after the first synthesis to the count that comes nearest
to the planned 25,000 cells a tile while the FFE sum stage still closes at SS
after placement. The first synthesis (ORFS, ASAP7) gave the tile sizes below,
and the first placed runs at 5 and 6 taps the slack of the sum stage.

====  ======================  ================================
Taps  Tile cells after        FFE sum-stage slack at SS after
      synthesis               placement
====  ======================  ================================
4     12,177
5     12,529                  +77.1 ps (49.4 x 73.2 um die)
6     17,778                  +55.5 ps (59.0 x 87.5 um die)
====  ======================  ================================

All three counts are far below 25,000 cells, and 6 is the nearest. The planned
tile size is therefore corrected to about 18,000 cells, and no logic is added
to reach 25,000.

=====  ================  ============================================================
Level  Cells (estimate)  Main content
=====  ================  ============================================================
Tile   18,000            20 multipliers, the register file, the pipeline registers
Top    17,000            1,024 pass-through flip-flops, pattern compare, LMS,
                         register bank
Total  233,000           Twelve tiles and the top
=====  ================  ============================================================


Functional ECO (release 1.5)
----------------------------

Release 1.5 is made as a functional ECO on release 1.4's final top, so that
release 1.4 stays buildable stage by stage and the change is small and signed
off on its own. The tile does not change. The frozen RTL, bench and flow stay
as release 1.4 has them, and the RTL, model and bench changes are patches that
the build applies to a copy. The ECO has its own sign-off configuration with
the top's limits, a frozen table whose start is release 1.4's final top, and
goals on the size of the patch.

The patched RTL is synthesized with release 1.4's synthesis settings, and that
netlist is the ECO's reference. Every endpoint of it (the data inputs of the
flip-flops and clock gates, the tiles' inputs and the output ports) is
compared with the same endpoint of release 1.4's final top. Both netlists are
first simulated with the same 4,096 random patterns at their leaves (ports,
flip-flops, clock gates and tile outputs, matched by name), and an endpoint
whose patterns differ has changed. Every other endpoint is proved equal by
ABC's equivalence check on the two cones, or else counts as changed, because
random patterns seldom reach a decode such as the new register's address.
The cones of the changed and the new endpoints are then copied from the
patched synthesis into the top. A copy stops at a start net that ABC proves
equal to the net being copied, so that logic which the patch left alone is
shared rather than copied. The gates of the old cones that no longer drive
anything are removed, walking back from the nets that the endpoints left.

New cells are placed at the mean of the cells that they connect, within the
fence of their unit, and legalized while every start cell is locked and every
site under an M1 or M2 wire of a clock net holds a fixed blocker cell, so
that no new cell stands where a kept clock wire takes the tracks over its
pins; the blockers go before the route. The fill
is taken out for this and put back afterwards; where no new cell stands, each
fill cell returns to its place under its own name. The new flip-flops take
their clock from the nearest leaf buffer of the free clock tree (one fed
through buffers alone from the ``clk`` port), so only those leaf nets gain
sinks. They are stitched into the top's chain of their zone as a walk from
flip-flop to nearest flip-flop, at the link of the chain that adds the least
wire, and the scan ports do not change.

The repair then fixes slew, setup and hold at the routed margins of release
1.4's ECO (10 ps of hold), with every net whose pins the patch left alone and
every clock driver kept from it, so that it works only on the new logic. It
reads every net's parasitics estimated from the placement, since the start's
SPEF holds no new net and the copied ``HOLDOFF`` bus runs across the die from
the register bank to the trigger. The data and scan inputs of the registers
clocked from a leaf net that gained sinks, directly or behind a clock gate,
are left to the repair too, since the added load clocks them later. The
route is release 1.4's incremental ECO route: only the nets whose pins changed
and those whose lower wires (M1, M2 and the vias up to M3) lie near the patch
are routed again, and every other net, the clock trunk and every unchanged
clock net among them, keeps its wires and patches. Near the patch means within
0.5 um of a new or moved cell, or of a start cell with a pin on a net whose
pins changed (nets of over 40 pins, such as ``scan_en``, aside). The copied
cones stand denser than release 1.4's delay cells, and a changed net's new
route meets its start pins from another side than its old wire did; with
release 1.4's rule alone (0.3 um of new or moved cells) M2 shorts between new
nets and held wires stayed in the register bank's fence.

The ECO's own targets are set from the size of the patch before it is built,
and stand as goals in its sign-off configuration. The cone plan copies 34
flip-flops and 489 gates (523 cells); the third trial of the ECO, on the same
plan, added 7 cells more in its repair and removed 285 dead gates of the old
cones, and routed 1,602 nets again.

=====================  ======  ================================================
Figure                 Bound   Reason
=====================  ======  ================================================
``cells_added``        580     the plan's 523 cells and a tenth more for the
                               repair's buffers, sizes and hold cells
``cells_removed``      315     the 285 dead gates of the old cones and a tenth
                               more
``nets_rerouted``      4,000   a fifth of the top's nets; the route takes the
                               changed nets and the nets near the patch and
                               holds the rest
=====================  ======  ================================================
