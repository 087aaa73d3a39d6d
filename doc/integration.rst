Rems-TRIG integration notes
===========================

Rems-TRIG carries one channel. The acquisition ASIC places four copies of the
top ``rems_trig``, one for each channel, and each copy holds twelve placed copies
of the tile ``rems_tile``. The copies may share ``pclk`` and the APB bus, each
with its own ``apb_sel``, and share nothing else.

The figures below come from the build of release 1.4 (run record 36), whose
figures ``runs/signoff.csv`` holds. The run table
and the record of each run are in Rems-TRIG runs. Outline, pin map, layers and
bump grid are fixed by the floorplan and the sign-off configuration. Timing,
drop, power and the scan chains of the top come from a build, so the next
clean build will change them, and its run record gives the new values.


Hand-off views
--------------

``make handoff`` writes the views of both levels from the final databases of
one build into ``build/handoff/rems_tile/`` and ``build/handoff/rems_trig/``.
``make signoff`` runs it as a step after the GDS and the sign-off runs. Every
file is written by the flow's own scripts from the database of that build, and
none is committed.

========================  ====================================================
File (for ``LEVEL``)      Content
========================  ====================================================
``LEVEL.odb``             Final placed and routed OpenROAD database.
``LEVEL.gds``             Layout. The top's GDS contains the tile's layout.
``LEVEL.lef``             Abstract with the signal pins, VDD and VSS, and an
                          obstruction over the whole outline on every
                          routing layer that the level uses.
``LEVEL_ss.lib``          Timing model at SS (0.63 V, 100 C).
``LEVEL_ff.lib``          Timing model at FF (0.77 V, 0 C).
``LEVEL.v``               Netlist after routing, without filler, decap and tap
                          cells.
``LEVEL.pg.v``            The same netlist with VDD and VSS connections.
``LEVEL_ss.spef``         Extracted parasitics for SS.
``LEVEL_ff.spef``         Extracted parasitics for FF.
``LEVEL_func.sdc``        Constraints of the functional mode as the sign-off
                          read them.
``LEVEL_shift.sdc``       Constraints of the scan shift mode as the sign-off
                          read them.
========================  ====================================================

Read the top with ``rems_tile.lef`` and the tile's Liberty at the same corner,
or flat with both netlists and both SPEF files. The bit-exact model and the run
table go with these files (see `Bit-exact model`_).

How the views are written
~~~~~~~~~~~~~~~~~~~~~~~~~

Each timing model is written in an OpenROAD session that loads one corner
only, because with several corners loaded the fast model gets the slow
clock-to-output, which would hide hold misses. The models are read from the
extracted database with the propagated clock and from the functional SDC
without ``set_driving_cell``, since ``write_timing_model`` would count the
driver of the clock port into every arc. The top's model links the tile's
model of the same corner from this hand-off.

The models of both levels are tables, not single numbers. Each input's setup
and hold check is indexed by the slew at its clock pin (0, 20, 40 and 80 ps)
and at the input (0, 25, 50, 100, 200 and 320 ps), and holds what the 5% OCV
takes from the path between the pin and its register. Each clock-to-output
delay is indexed by the slew at its clock pin and the load, without derates:
derate it as you derate cells. The SS model's delays come from the late paths
inside the level and the TT and FF models' from the early paths, so that setup
at SS and hold at TT and FF are not read kinder than the netlist gives them.
The other check of a corner is kinder by the spread between the level's late
and early paths to an output. The output transitions and the clock insertion
arcs are those that ``write_timing_model`` gives at a clock slew of 0. The
slews cover a clock within the sign-off's 60 ps limit and data up to the
cells' maximum transition of 320 ps, so a chip that keeps to these limits
reads no extrapolated value at the top's pins.

The top's database holds the tile as the layout read it, which is a copy of
the tile's LEF without its M5 obstruction, with a routing blockage over each
tile in its place. That copy is only a layout aid. Use ``rems_tile.lef``, the
tile's full abstract, for any work outside the top's database.

The hand-off writes its own netlist and SPEF from the final database instead
of copying those of the sign-off run, so that it reads nothing from the
sign-off command's work folder, which every run empties, and can be built from
a database that the sign-off did not pass. It uses the same extraction rules
and via resistances. On the databases of run 13 the netlists are the same
files that the sign-off wrote. The SPEF files differ from the sign-off's only
in the date, the divider and the names of 36 clock nets in the tile (62 in
the top), whose hierarchy separator keeps the escape that the database and the
netlist use. The kit's extraction rules hold one RC corner, so the SS and FF
SPEF files hold the same parasitics.

Each SDC file is the mode's SDC read on the extracted database with the
propagated clock, as the sign-off reads it, and written back with
``write_sdc``. The port delays then name the register whose clock pin is their
reference (see `Port budgets`_), so the file needs none of the sign-off
command's helpers.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff`` fails unless every file is present, not empty and read back.
It checks that the GDS has the level as its top cell and the LEF's outline,
that the tile inside the top's GDS matches the tile's own GDS cell by cell,
that every clock-to-output and insertion delay of the FF model is shorter
than at SS, and that the tile's LEF and Liberty are the views on which the top
was laid out. It reads both SPEF files onto the netlist and requires
parasitics on every net with a load. It then reads each mode's SDC onto the
netlist and requires the worst setup slack at SS, the worst hold slack at FF
and the count of unconstrained endpoints to equal those of the final database
with the flow's SDC. ``make handoff-fault`` checks that an empty Liberty file,
a LEF cut short, an FF model that holds the SS arcs and a SPEF with a net left
out are each rejected.


Placing the four channels
-------------------------

The outline of a copy is 463.698 x 180.36 um, and that of a tile 56.43 x
83.7 um. Place every copy R0, so that its west edge faces its interpolator,
its east edge the eye-diagram accumulator, its north edge the acquisition
controller and its south edge the APB bus. The port budgets in the Rems-TRIG
interface assume these neighbours, and a mirrored or rotated copy would move
the ports to other edges.

=====  =====  =====  ========================================================
Edge   Pins   Layer  Ports
=====  =====  =====  ========================================================
West   707    M4     ``clk``, ``rst_n``, ``smp_data``, ``smp_valid``,
                     ``pass_in``
East   561    M4     ``pass_out``, ``sym_data``, ``sym_valid``
North  54     M5     ``trig_strobe``, ``trig_offset``, ``trig_count``
South  116    M5     ``pclk``, ``presetn``, APB, ``scan_en``, ``scan_in``,
                     ``scan_out``
=====  =====  =====  ========================================================

The pins reach 0.2 um into the outline. ``rems_trig.lef`` gives the position
of every pin.

Layers
~~~~~~

The tiles route on M1 to M5 and carry their grid on M1, M2 and M5. The top
routes signals on M2 to M7 and its power mesh on M8 and M9, which reach the
tiles through M6 straps. The abstract blocks M1 to M9 over the whole outline,
so route no chip signal over a copy.


Power and static drop
---------------------

VDD and VSS are the M9 straps of each copy. The drop analysis fed the mesh
from points that stand for the chip's bumps, on a 50 um grid for each supply
in the copy's own coordinates:

=======  ==========================  ===========================================
Supply   Bumps                       Feed points
=======  ==========================  ===========================================
VDD      x = 25 to 425 um, y = 25,   Three on the M9 strap under each bump, at
         75 and 125 um (27 bumps)    the bump's centre and 7 um above and below
VSS      x = 50 to 450 um, y = 50,   As for VDD
         100 and 150 um (27 bumps)
=======  ==========================  ===========================================

Each bump's 16 um pad covers its strap at the three points. Feed each copy at
least as densely. The limit of 3% of the supply per rail is shared between the
block's levels, 1% in the tile and 2% in the top, and both are counted from
these points. The chip's own drop down to the M9 straps is outside this 3%.

==========  ====================  ====================  ======================
Level       VDD drop              VSS drop              Run
==========  ====================  ====================  ======================
Tile        0.109%                0.148%                run record 36, 9.34 mW
Top         1.346%                1.246%                run record 36, 134.44 mW
                                                        with every tile's
                                                        current
==========  ====================  ====================  ======================

The power is that of the testbench's sustained workload at TT, which you can
use for the channel's share of the chip's budget.


Clocks
------

Drive ``clk`` of each copy with its own channel's divided core clock, 1/24 of the
symbol rate, the same clock that launches the interpolator's samples and
captures ``pass_out`` and ``sym_data``. The block has no divider, so no faster
clock or phase reaches it. ``pclk`` (100 MHz) may be shared by the four copies,
and it is asynchronous to every ``clk``. Either clock may stop while no reset
is asserted. The block keeps its state, and an access completes once both
clocks run.

The clock trees of a copy are built and balanced inside it, from the port to
every register, the tiles' included. Their insertion delay at the port is in
each Liberty model as the clock tree path of the clock pin.

==========  ======================  ======================  =================
Clock       Insertion at SS         Insertion at FF         Source
==========  ======================  ======================  =================
``clk``     284.5 to 431.9 ps,      192.1 to 278.9 ps,      design figures,
            mean 404.7 ps           mean 264.5 ps           run record 36
``pclk``    59.4 to 62.4 ps,        35.5 to 38.4 ps,        design figures,
            mean 60.9 ps            mean 37.1 ps            run record 36
``clk`` in  140.5 to 155.5 ps,      82.2 to 96.6 ps,        design figures,
a tile      mean 147.6 ps           mean 88.3 ps            run record 36
==========  ======================  ======================  =================

The top's ``clk`` range covers its registers and the tiles' clock pins, which
are reached a tile's insertion delay earlier (284.5 to 289.1 ps at SS).
Every register that takes or drives a port of the top is clocked within 14.3
ps of the mean at SS in run record 36, against the 45.2 ps (5% of the period)
that the sign-off allows.
Balance your tree to each copy's ``clk`` pin with this insertion, so that the
interpolator's launching registers and the copy's port registers are clocked
together.



Port budgets
------------

The budgets of the top's ports are those of the Rems-TRIG interface, section
Top ports: samples 406 ps in, pass-through 361 ps in and 452 ps out, decoded
symbols 361 ps out, trigger 497 ps out, APB 4.0 ns in and out, and scan
half the period. Each is the delay outside the block, and it counts from the
clock at the top's register whose clock arrival lies nearest the mean of the
top's registers at every corner, not from the edge at the ``clk`` pin. The
Rems-TRIG specification, section Timing budgets, defines this reference.

Each SDC file names the reference register of every port delay. In the
hand-off SDC files of run record 36 these are:

========  =======  ===================================================
Mode      Clock    Reference register
========  =======  ===================================================
func      clk      ``u_core_regs/thresh0[0]``
shift     clk      ``u_decoded_output/sym_data[17]``
both      pclk     ``u_apb_bridge/held_data[18]``
========  =======  ===================================================

The Liberty models count every arc from the clock pin, so they include the
insertion delay. The setup values of the sample inputs are therefore negative
and their hold values long (at SS on the top's model of run record 36, at a
clock slew of 20 ps and a data slew of 50 ps, setup -215.9 to -139.9 ps and
hold 246.1 to 304.7 ps on ``smp_data``), and the clock-to-output of
``sym_data`` is 550.3 to 616.0 ps at SS at that clock slew and the lightest
load.
With the tree balanced as above, these arcs meet the budgets.


Resets
------

``rst_n`` and ``presetn`` may be asserted and released asynchronously, and each
passes through a two-flop synchronizer in its own clock domain. Every register
resets synchronously, so both clocks must run while either reset is asserted.

===========  ======================  ==========================================
Reset        Minimum length          Effect
===========  ======================  ==========================================
``rst_n``    8 pclk cycles (80 ns)   Clears the core's registers. ``sym_*``
                                     and ``trig_*`` are 0 from the fourth
                                     rising ``clk`` edge after ``rst_n`` falls
                                     (one edge later in silicon). The
                                     pass-through bus keeps running.
``presetn``  4 pclk cycles (40 ns)   Clears the pclk side of the APB bridge.
===========  ======================  ==========================================

The length of ``rst_n`` is counted in pclk cycles because the pclk side must see
the core reset to drop a waiting request. After both resets have ended, wait at
least 4 pclk cycles before the first access, or repeat an access that ends with
``apb_slverr``. The Rems-TRIG specification, section Resets, gives each reset's
effect in full.


Pass-through bus
----------------

``pass_in`` enters on the west edge and leaves as ``pass_out`` on the east edge
exactly two ``clk`` cycles later, unchanged. Its registers have no reset, so the
eye-diagram accumulator sees the same latency through any reset of the block.


Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are on the south edge.
Both clocks shift at 10 ns. Keep ``scan_en`` low in functional mode, because it
also opens every clock gate. The lengths below were traced through the final
netlists of run record 36, and the scan shift simulation passed on them
through all sixteen chains.

========  ========  ============  ==========  ================================
Chain     Clock     Flip-flops    Inverting   Content
========  ========  ============  ==========  ================================
0 to 11   ``clk``   1,133 each    yes         Tile j for chain j
12        ``clk``   994           no          The top's own clk flip-flops
13        ``clk``   210           no          The top's own clk flip-flops
14        ``clk``   849           yes         The top's own clk flip-flops
15        ``pclk``  88            no          The pclk side of the APB bridge
========  ========  ============  ==========  ================================

An inverting chain gives out the complement of what was shifted in. The chains
hold all 15,737 flip-flops of a copy. The tile chains follow from the RTL,
while the split of the top's flip-flops over chains 12 to 14 follows the
placement and will change with the next build.


What the timing views leave out
-------------------------------

The views time the routed block as its sign-off did, with these exceptions,
which you must cover at chip level or accept.

* The coupling between the top's M6 wires and the tiles' M5 shapes is in
  neither level's parasitics, because each level is extracted alone and the
  top sees a tile as its abstract. A bound on the layout of run record 36
  that adds the top's M6 crossings to the tile's late paths at a Miller
  factor of 2 gives +21.3 ps of setup at SS inside the tile (+40.6 ps as
  extracted).
* The clock-to-output delays of both levels are written without the 5% OCV
  derates: derate them as you derate cells. One table serves late and early
  paths, so setup at TT and FF and hold at SS read a level kinder than its
  netlist by the spread between its late and early paths to an output
  (26.5 ps for hold at SS into ``sym_data[22]`` on run 22's top).
* The models hold the functional mode with ``scan_en`` at 0. Time scan shift
  with the netlists, SPEF and ``LEVEL_shift.sdc``. These hold the scan
  flip-flops' SE pins at 1 and leave the clock gates' test enables free, so
  that OpenSTA with the kit's cells passes the clock through every
  ``ICGx1_ASAP7_75t_L``: in that mode every endpoint of the tile has a check,
  and every endpoint of the top but the first flip-flops of the two reset
  synchronizers, whose inputs have a maximum delay and no hold check by
  design (run record 39). Do not hold ``scan_en`` itself at 1 in shift
  constraints of your own: on a gate's SE pin the value turns off the gate's
  rising arc in OpenSTA and leaves every register behind the gate unclocked.
* ``rst_n`` and ``presetn`` have setup values only, from a bound of one period
  of their own clock, and no hold check.
* Paths inside the block are not in the models. The sign-off of run record
  36 timed them flat at the top with the tiles' views, and none misses.
* The models hold no power and no TT corner. Use the power figure above.


Bit-exact model
---------------

``rems_model`` in the testbench is the reference against which the testbench
checks the RTL in every cycle. It is written from the specification, bit exact,
and cycle exact wherever the outputs depend on timing. It has the top's ports
apart from scan and the APB outputs, and two more outputs: ``core_known`` and
``pass_known`` are 1 once the model's outputs on ``clk`` and ``pass_out`` are
defined after a reset. It needs only the package ``rems_pkg``.

To run a sample stream through it, drive its inputs as you drive a channel:
one window of 24 samples per ``clk`` edge on ``smp_data``, sample i on bits
8i+7 to 8i, with ``smp_valid``, after both resets. Program it through its APB
inputs as you program the channel, or leave the registers at their reset
values, which pass the samples through the CTLE and the FFE unchanged. Sample
the outputs half a period after each ``clk`` edge. This testbench reads a
stream file with one window a line (the valid bit, then 48 hex digits with
sample 23 first) and writes the decided window of every valid slot:

.. code-block:: systemverilog

   module stream_tb;
     import rems_pkg::*;
     logic clk = 1'b0, pclk = 1'b0, rst_n = 1'b0, presetn = 1'b0;
     logic [POSITIONS*SMP_W-1:0] smp_data = '0;
     logic smp_valid = 1'b0;
     logic [2*POSITIONS-1:0] sym_data;
     logic sym_valid, trig_strobe, core_known, pass_known;
     logic [4:0] trig_offset;
     logic [47:0] trig_count;
     logic [PASS_W-1:0] pass_out;
     int stream, symbols;

     rems_model model (
       .clk(clk), .rst_n(rst_n), .smp_data(smp_data), .smp_valid(smp_valid),
       .pass_in('0), .pclk(pclk), .presetn(presetn), .apb_sel(1'b0),
       .apb_enable(1'b0), .apb_write(1'b0), .apb_addr('0), .apb_wdata('0),
       .sym_data(sym_data), .sym_valid(sym_valid), .trig_strobe(trig_strobe),
       .trig_offset(trig_offset), .trig_count(trig_count), .pass_out(pass_out),
       .core_known(core_known), .pass_known(pass_known));

     always #0.4515 clk = ~clk;
     initial begin
       #3.0;
       forever #5.0 pclk = ~pclk;
     end

     initial begin
       stream = $fopen("stream.hex", "r");
       symbols = $fopen("symbols.hex", "w");
       #100 rst_n = 1'b1;
       presetn = 1'b1;
       #50;
       while ($fscanf(stream, "%b %h\n", smp_valid, smp_data) == 2)
         @(posedge clk) #0.1;
       smp_valid = 1'b0;
       repeat (16) @(posedge clk);
       $fclose(symbols);
       $finish;
     end

     always @(negedge clk)
       if (core_known && sym_valid)
         $fwrite(symbols, "%h\n", sym_data);
   endmodule

Build and run it from the repository's root with Verilator::

   verilator --binary --timing --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style \
     --top-module stream_tb --Mdir build/stream -o sim rtl/rems_pkg.sv tb/rems_model.sv stream_tb.sv
   build/stream/sim

A stream of 200 valid windows gives 199 decided windows, because a slot needs
the window before its own. To check a channel in the chip testbench, place the
model beside it on the same inputs and compare ``sym_data``, ``sym_valid`` and
``trig_*`` in every cycle in which ``core_known`` is 1, and ``pass_out`` in
every cycle in which ``pass_known`` is 1, as the block's own testbench does.
The model is exact for a simulation. In silicon the first flop of a
synchronizer can resolve one ``clk`` cycle later, which moves the edge at which
an APB write takes effect by one cycle.


Software bring-up
-----------------

After both resets have ended, wait at least 4 ``pclk`` cycles before the first
access, or repeat an access that ends with ``apb_slverr``. Read ``ID`` to check
the tap count in bits [11:8]. Then program the channel in this order:

#. Write ``CTLE``, ``THRESH_A``, ``THRESH_B``, ``LEVEL_A`` and ``LEVEL_B``.
#. Write the initial taps to ``TAP_0`` onward as accumulators. A tap w_k in
   units of 1/128 is written as w_k x 128, so 1.0 (w_k = 128) is 0x4000.
   Adaptation is off after reset, so the taps hold.
#. Write ``CTRL`` with the cursor offset, the step m and ``adapt_en`` = 0.
#. Write ``CTRL`` again with the same cursor offset and step and with
   ``adapt_en`` = 1. Keep the cursor offset unchanged, because every change
   makes one slot invalid.
#. Write the pattern to ``PAT_LO`` and ``PAT_HI`` and the mask to ``MASK``.
#. Write ``TRIG_CTRL`` = 1 to commit and arm.

To change the pattern later, write the holding registers and commit again. The
compare stays armed and takes the new pattern at the commit. Write ``TRIG_CTRL``
= 2 to disarm.
