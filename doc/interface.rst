Rems-TRIG interface
===================

Rems-TRIG takes one window of 24 signed 8-bit samples per ``clk`` cycle on its
west edge and returns the 24 decoded PAM4 symbols of a window per cycle on its
east edge. Trigger events leave on the north edge, and software reaches the
register bank through APB on the south edge. The 512-bit pass-through bus
crosses the block from west to east. The pipeline edges, the arithmetic and the
valid rules that these ports follow are defined in the Rems-TRIG specification.
Edge n = T0(s) is the clk edge at which the top captures window s, and R[x] is
the value of register R right after edge x.


Top ports
---------

Every input with a budget is captured by a register, and every output is driven
by a register. Budgets are the delays outside the block, counted from the clock
reference that the Rems-TRIG specification defines under Timing budgets.
Inputs have a minimum delay of 0.

===============  ===  =====  =====  ========  =========================================  ===========
Port             Dir  Width  Edge   Clock     Budget                                     Reset value
===============  ===  =====  =====  ========  =========================================  ===========
``clk``          in   1      west             period 903 ps
``rst_n``        in   1      west   async     at least 8 pclk cycles (80 ns at 100 MHz)
``smp_data``     in   192    west   clk       in 406 ps
``smp_valid``    in   1      west   clk       in 406 ps
``pass_in``      in   512    west   clk       in 361 ps
``pass_out``     out  512    east   clk       out 452 ps                                 not reset
``sym_data``     out  48     east   clk       out 361 ps                                 0
``sym_valid``    out  1      east   clk       out 361 ps                                 0
``trig_strobe``  out  1      north  clk       out 497 ps                                 0
``trig_offset``  out  5      north  clk       out 497 ps                                 0
``trig_count``   out  48     north  clk       out 497 ps                                 0
``pclk``         in   1      south            period 10 ns or longer
``presetn``      in   1      south  async     at least 4 pclk cycles (40 ns at 100 MHz)
``apb_sel``      in   1      south  pclk      in 4.0 ns
``apb_enable``   in   1      south  pclk      in 4.0 ns
``apb_write``    in   1      south  pclk      in 4.0 ns
``apb_addr``     in   12     south  pclk      in 4.0 ns
``apb_wdata``    in   32     south  pclk      in 4.0 ns
``apb_rdata``    out  32     south  pclk      out 4.0 ns                                 0
``apb_ready``    out  1      south  pclk      out 4.0 ns                                 0
``apb_slverr``   out  1      south  pclk      out 4.0 ns                                 0
``scan_en``      in   1      south  both      half the period
``scan_in``      in   16     south  both      half the period
``scan_out``     out  16     south  both      half the period
===============  ===  =====  =====  ========  =========================================  ===========

``sym_data``, ``sym_valid``, ``trig_strobe``, ``trig_offset`` and
``trig_count`` are 0 from the edge after the first core-reset edge, which the
Rems-TRIG specification defines in section Resets, and stay 0 while the core is
in reset. The APB outputs are 0 during a pclk reset apart from the case given in
`Requests that meet`_. ``pass_out`` is never reset. In scan shift both clocks
run at 10 ns, and every functional port has 40% of the period outside the
block.

Sample i of a window is on ``smp_data[8i+7:8i]``, position 0 first in time. A
window is taken only when ``smp_valid`` is 1 at its capture edge and the core is
out of reset.

Decoded symbol i is on ``sym_data[2i+1:2i]`` as a Gray code (levels 0 to 3 are
``00``, ``01``, ``11``, ``10``). ``sym_valid`` marks a valid slot, and
``sym_data`` is 0 whenever ``sym_valid`` is 0. A window captured at edge n
appears at edge n+9 at cursor offset 0 and at edge n+10 at cursor offset 1.

``trig_strobe`` is 1 for one cycle for every matching slot, except in release
1.5 for the slots that the holdoff (``HOLDOFF``) suppresses. ``trig_offset``
is the lowest matching alignment (0 to 23), the position in the current slot at
which the matched 32 symbols end. ``trig_count`` is the number of valid slots
before the matching slot since the core reset, modulo 2^48. Both are 0 when
``trig_strobe`` is 0.

``pass_out`` is ``pass_in`` delayed by exactly two clk edges, unchanged, in
every state of both resets.

Chain j of the scan ports runs from ``scan_in[j]`` to ``scan_out[j]``. Chains 0
to 11 pass through tiles 0 to 11, chains 12 to 14 through the top's clk flops
and chain 15 through the pclk flops.


Tile ports
----------

Every tile input is registered at its pin at the edge shown, and every tile
output is driven by a register. The widths are given at 6 taps. In general
``coef_taps`` is 9 x ``FFE_TAPS`` and ``nbr_ctle`` 10 x ``NBR`` bits wide.

==============  ===  ===========  ======  ========================================
Port            Dir  Width        Edge    Content
==============  ===  ===========  ======  ========================================
``clk``         in   1
``rst``         in   1            every   Synchronous core reset, active high.
``smp_data``    in   40           n+1     s[2j-3+i] on [8i+7:8i], i = 0 to 4.
``cfg_cursor``  in   1            n+1     Cursor offset, with the samples.
``cfg_ctle``    in   32           n+1     a0 to a3, laid out as ``CTLE``.
``cfg_thresh``  in   36           every   T0 on [11:0], T1 on [23:12], T2 on
                                          [35:24].
``cfg_level``   in   48           every   R0 to R3, 12 bits each, R0 on [11:0].
``coef_taps``   in   54           n+4     w_k on [9k+8:9k], k = 0 to
                                          FFE_TAPS-1.
``lms_tap``     in   3            n+6     Tap index k(s) for the correlator.
``ctle_out``    out  20           n+3     z[2j] on [9:0], z[2j+1] on [19:10].
``nbr_ctle``    in   50           n+4     z[2j-1-i] on [10i+9:10i], i = 0 to
                                          NBR-1.
``sym_out``     out  4            n+8     Gray symbol of position 2j on [1:0],
                                          of 2j+1 on [3:2].
``corr_out``    out  3            n+8     Signed correlation sum of the two
                                          positions, -2 to 2.
``scan_en``     in   1
``scan_in``     in   1
``scan_out``    out  1                    Tied to 0 in the RTL.
==============  ===  ===========  ======  ========================================

An edge of "every" means that the pin register follows the top at every edge,
without an enable. Each tile input has an input delay of 542 ps and each tile
output an output delay of 542 ps (60% of the period, also in scan shift). The
tile scan ports have half the period.

The top wires the tiles as follows:

* ``smp_data`` of tile j carries positions 2j-3 to 2j+1 of the captured window.
  Positions below 0 carry s[24+p] of the previous window.
* ``nbr_ctle`` entry i of tile j is position p = 2j-1-i. For p >= 0 it is
  ``ctle_out`` of tile p/2, bits [10(p mod 2)+9 : 10(p mod 2)]. For p < 0 it is
  the wrap register, which takes ``ctle_out`` of positions 24-NBR to 23 at
  every edge and so holds z[24+p] of the previous window.
* ``cfg_*`` come from the core registers, ``coef_taps`` from acc_k[15:7] and
  ``lms_tap`` from the tap selector.
* ``rst`` of each tile comes from its own register of the synchronized core
  reset.


Registers
---------

The registers are 32 bits wide at byte addresses, and ``apb_addr[1:0]`` is
ignored. All of them are in the core clock domain. Fields read back as written,
without sign extension, and unused bits read 0. The exception is ``TAP_k``,
which the LMS changes while adaptation is enabled, so it reads back the written
value only while ``CTRL.adapt_en`` is 0. A write to a read-only field is ignored
without an error. An address not listed here reads 0 with ``apb_slverr`` = 1,
and a write to it is ignored with ``apb_slverr`` = 1. ``TAP_k`` for k >=
``FFE_TAPS`` is not listed.

===========  ===========  =====================================  ======  =============
Address      Name         Fields                                 Access  Reset value
===========  ===========  =====================================  ======  =============
0x000        ID           [31:0] 0x5254_0001 OR FFE_TAPS << 8    RO      0x5254_0601
                          (release 1.5: 0x5254_0002 OR                   (1.5:
                          FFE_TAPS << 8)                                 0x5254_0602)
0x004        CTRL         [0] adapt_en, [1] cursor, [6:4] step   RW      0x0000_0040
0x008        STATUS       [0] armed, [1] holdoff (release 1.5)   RO      0x0000_0000
0x010        CTLE         [7:0] a0, [15:8] a1, [23:16] a2,       RW      0x0000_0040
                          [31:24] a3
0x014        THRESH_A     [11:0] T0, [27:16] T1                  RW      0x0000_0F00
0x018        THRESH_B     [11:0] T2                              RW      0x0000_0100
0x01C        LEVEL_A      [11:0] R0, [27:16] R1                  RW      0x0F80_0E80
0x020        LEVEL_B      [11:0] R2, [27:16] R3                  RW      0x0180_0080
0x040 + 4k   TAP_k        [15:0] acc_k                           RW      0x0000_4000
                                                                         for k = 0,
                                                                         else 0
0x080        PAT_LO       [31:0] holding symbols 0 to 15         RW      0x0000_0000
0x084        PAT_HI       [31:0] holding symbols 16 to 31        RW      0x0000_0000
0x088        MASK         [31:0] holding mask                    RW      0x0000_0000
0x08C        TRIG_CTRL    Write: [0] commit, [1] disarm.         W, RO   0x0000_0000
                          Read: [0] armed
0x090        HOLDOFF      [15:0] holdoff H in valid slots        RW      0x0000_0000
                          (release 1.5)
===========  ===========  =====================================  ======  =============

At 6 taps the ID value is 0x5254_0601 in release 1.4 and 0x5254_0602 in
release 1.5, so ``ID[11:8]`` gives ``FFE_TAPS`` and ``ID[7:0]`` the revision.

``CTRL.cursor`` is the cursor offset (0 or 1), ``CTRL.adapt_en`` enables the LMS
update, and ``CTRL.step`` is the step exponent m. The reset values are
adaptation off, cursor offset 0 and m = 4.

The reset values of ``CTLE`` (a0 = 64 = 1.0) and ``TAP_0`` (w_0 = 128 = 1.0)
pass the samples through the CTLE and the FFE unchanged. The thresholds reset
to T0 = -256, T1 = 0 and T2 = 256, and the levels to R0 = -384, R1 = -128,
R2 = 128 and R3 = 384. Thresholds and levels are 12-bit two's complement.

``TAP_k`` holds the 16-bit accumulator of tap k, and the FFE uses its upper 9
bits (w_k = acc_k[15:7]). A read returns the accumulator as the LMS has left it.

Symbol i of the pattern is on bits [2i+1:2i] of ``PAT_LO`` (i = 0 to 15) and
symbol 16+i on bits [2i+1:2i] of ``PAT_HI``, in the Gray code of ``sym_data``.
Symbol 0 is the earliest. Bit i of ``MASK`` set to 1 compares symbol i, and 0
ignores it. These three registers are holding registers, and reads return the
holding values.

A write to ``TRIG_CTRL`` with bit 0 set is a commit. It loads ``PAT_LO``,
``PAT_HI`` and ``MASK`` into the compare and arms it, at one core edge. A write
with bit 1 set disarms. A write of 0 has no effect. Reading ``TRIG_CTRL`` or
``STATUS`` returns the armed state in bit 0.

``HOLDOFF`` and ``STATUS[1]`` are release 1.5's; release 1.4 does not list
0x090 and reads ``STATUS[1]`` as 0. After a slot strobes, the next H valid
slots give no strobe, whether they match or not, so the earliest slot that can
strobe again is the (H+1)-th valid slot after it. H = 0 gives release 1.4's
behaviour. ``STATUS[1]`` is 1 while a holdoff is in progress. A commit ends a
holdoff in progress, so that the newly armed compare strobes at its first
matching slot; a disarm leaves it running; a core reset clears it, and an APB
reset alone does not touch it. The Rems-TRIG specification, section Trigger
holdoff (release 1.5), derives the edges.


APB timing
----------

An access follows APB, with a setup phase (``apb_sel`` high, ``apb_enable``
low) and then an access phase (both high) that is held until ``apb_ready``.
The access starts at pclk edge P, the first rising edge at which ``apb_sel`` and
``apb_enable`` are both sampled high while the pclk side is out of reset. It
acts on the registers at core edge X, the third rising clk edge strictly after
P. A read returns R[X-1], and a write gives R[X]. A write to ``TAP_k``, a
commit and a disarm act at X+1. The Rems-TRIG specification, section Transfers
between the clocks, derives these edges.

``apb_ready`` is a one-cycle pulse, raised after the whole four-phase handshake
has finished. In RTL simulation the master samples ``apb_ready`` by the seventh
pclk edge after P, so an access takes at most 8 pclk cycles with its setup
phase, and up to 10 in silicon. The count depends on the phase of the two
clocks, so a master must wait for ``apb_ready``. ``apb_rdata``
is valid with ``apb_ready`` on a read and 0 otherwise. ``apb_slverr`` is valid
with ``apb_ready`` and 0 otherwise. Only one access is in flight at any time, so
two APB accesses never meet.

After ``presetn`` rises, the earliest P is the third pclk edge. ``apb_ready``
can still be 1 after the first and the second pclk edge after ``presetn``
falls, so a master can sample it at the second and the third. From then until
the pclk side leaves reset, ``apb_ready`` is 0 and no access is accepted.


Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register or
resource. Core edge X is that of the APB access, as above.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - APB write to ``TAP_k`` and an LMS update of acc_k from edge X on
     - The write takes effect at X+1. An update at X is applied to the old
       value, is used only by the slot with T0(s) = X-3 and is then
       overwritten by the write. An update at X+1 is lost. An update at X+2 or
       later is applied to the written value.
   * - APB read of ``TAP_k`` and an LMS update of acc_k at edge X
     - The read returns the value before the update.
   * - APB access while the core is in reset
     - Completes with ``apb_slverr`` = 1 and ``apb_rdata`` = 0, and has no
       effect.
   * - APB access in flight when ``rst_n`` falls
     - Never hangs. An access that reaches its edge X in reset ends with
       ``apb_slverr`` = 1, ``apb_rdata`` = 0 and no effect. When ``rst_n``
       falls within about 4 pclk cycles before the end of the access, X may
       already have passed. The access was then performed in the core and
       may end either way, with ``apb_slverr`` = 1 and ``apb_rdata`` = 0 or
       as a normal access without ``apb_slverr``. The order is free. The
       reset clears anything that the access wrote.
   * - APB access right after ``rst_n`` rises
     - An access whose edge P falls within 4 pclk cycles after ``rst_n`` rises
       may end either way, with ``apb_slverr`` = 1 and no effect or as a
       normal access. The order is free. Later accesses are normal.
   * - ``presetn`` falls during an access
     - ``apb_ready`` can still be 1 after the first and the second pclk edge
       after ``presetn`` falls, before the synchronizer puts the pclk side
       into reset, so a master can sample it at the second and the third,
       and it then ends the access. Otherwise no ``apb_ready`` is returned
       for the access before the reset. If edge P had passed, its core
       effect (a write, commit or disarm) may or may not take place, and the
       order is free. Software must repeat the access after the reset. If P
       had not passed, the access has no effect. A master that holds the
       access phase through the reset has it taken again as a new access,
       with P at the third pclk edge after ``presetn`` rises.
   * - Configuration write while windows are in flight
     - Each slot uses the value at a fixed edge of its own. The first slot that
       uses a value written at X is given in the next table.
   * - Write of ``CTRL.cursor`` in traffic
     - Exactly the first slot that uses the new offset is invalid. It gives
       ``sym_valid`` = 0, does not advance the window count or the tap
       selector, makes no LMS update, and every alignment that spans it fails.
   * - Commit and disarm in one write
     - Commit wins, and the compare is armed with the new pattern. In release
       1.5 the write ends a holdoff in progress at X+3, as a commit does.
   * - Write of ``PAT_LO``, ``PAT_HI`` or ``MASK`` while armed
     - No effect on the compare until the next commit.
   * - Write of ``PAT_LO``, ``PAT_HI`` or ``MASK``, then a commit as the next
       access
     - The commit loads the written value, because the write acts at its own
       edge X and the commit at edge X+1 of the next access, which is always
       later.
   * - Commit while armed
     - The compare is reloaded and stays armed. The decoded history of the two
       slots before is kept.
   * - Disarm while a match is in flight
     - Slots compared before the disarm still fire, so a strobe can appear up
       to edge X+2 and none after it.
   * - ``HOLDOFF`` write during a holdoff (release 1.5)
     - The holdoff in progress keeps the length that it started with, and a
       write of 0 does not end it. The new H applies to the holdoff that a
       strobe at edge X+1 or later starts (T0(s) >= X-10).
   * - Commit in the same slot as a strobe (release 1.5)
     - The commit acts at X+1. Strobes at X+1 and X+2 come from slots compared
       with the old pattern. They obey the holdoff in progress and start their
       own, so after a strobe at X+1 the slot at X+2 is held off when H >= 1.
       The first slot compared with the new pattern (T0(s) = X-8, strobe edge
       X+3) is never held off, and the holdoff in progress ends at X+3.
   * - Disarm during a holdoff (release 1.5)
     - The compare is disarmed at X+1, and the holdoff runs on over the valid
       slots that follow, armed or not. ``STATUS[1]`` stays 1 until it ends. A
       later commit ends it as above.
   * - Core reset or APB reset during a holdoff (release 1.5)
     - A core reset clears the holdoff at the edge after the first core-reset
       edge, with the armed state. An APB reset alone leaves it running.
   * - ``HOLDOFF`` = 65535 (release 1.5)
     - The next 65535 valid slots after a strobe give no strobe, and the
       65536th can strobe. The counter starts at its largest value and
       nothing wraps.
   * - LMS update and the FFE
     - A tap updated at edge u is used by every slot with T0(s) >= u-3.
   * - ``smp_valid`` during a core reset
     - Ignored. The windows count as invalid.
   * - ``smp_valid`` right after ``rst_n`` rises
     - Windows captured at the first two clk edges after ``rst_n`` rises are
       never taken, the third may or may not be, and every later one is
       taken. The order is free.
   * - Window count at its largest value
     - Wraps to 0.

A configuration write at core edge X reaches the slots as follows.

=========================================  ============================================
Register or action written at X            First slot that uses the new value
=========================================  ============================================
``CTRL.cursor``, ``CTLE``                  T0(s) >= X
``THRESH_A``, ``THRESH_B``, ``LEVEL_A``,   T0(s) >= X-6
``LEVEL_B``
``TAP_k``                                  T0(s) >= X-2
``CTRL.adapt_en``, ``CTRL.step``           T0(s) >= X-9 (updates at X+2 on)
Commit                                     T0(s) >= X-8 (new-pattern strobes from X+3)
Disarm                                     T0(s) >= X-8 (no strobe after X+2)
``HOLDOFF`` (release 1.5)                  Holdoffs started by slots with T0(s) >=
                                           X-10 (strobes at X+1 on)
Commit, end of a holdoff (release 1.5)     T0(s) = X-8 is never held off, and
                                           the holdoff in progress ends at X+3
=========================================  ============================================

Slots before the first one in the table use the old value. Because z of a window
is computed with the coefficients of its own slot, the first slot after a
``CTLE`` write combines new z of its own window with old z of the previous
window in its FFE and correlator.
