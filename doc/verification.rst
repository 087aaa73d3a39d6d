Rems-TRIG verification
======================

The top-level testbench ``rems_tb`` drives ``rems_trig`` at 903 ps against
``pclk`` at 10 ns, with edges that never coincide, and compares every output in
every cycle against the reference model ``rems_model``. The model was written
from the specification. It is bit exact, and it is cycle exact wherever the
outputs depend on timing: the configuration edges of each slot, the LMS loop,
the valid rules, the trigger and the core edge of each APB transfer. The
tiles are simulated as their RTL in place, so the bench tests both levels.

You run the bench through the sign-off command, which builds it with Verilator
and runs each entry of ``design.json``::

   signoff run signoff/rems_trig.toml --only design,bench

The command builds with ``--x-initial unique`` and passes each entry's
plusargs to the simulation after its own, so an entry that holds
``+verilator+rand+reset+2`` starts every flip-flop of the design, and every
variable of the bench without an initial value, from a random value. The three
reset runs do so. The other runs start from zeros, and the mutant runs of the
command from ones.

``make -f tb/bench.mk bench-taps`` builds the same bench at 4 and 5 taps.


Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - Sustained traffic at full rate with the LMS on and triggers firing.
       It prints ``FIGURE symbols_per_cycle``, which must be 24, and gives the
       activity for power.
   * - ``registers``
     - Reset value and read-back of every register, unlisted addresses,
       read-only fields, commit and disarm, and reset values after a core
       reset in traffic.
   * - ``resets_core``, ``resets_apb``, ``resets_both``
     - Each reset alone and both together in mid-traffic, at the minimum
       length, from a random start state, in each cycle of a transfer between
       the clocks, with an access in the first cycle after the reset ends. An
       access during a core reset ends with ``apb_slverr``. Every output is
       compared with the model from the first reset edge of its domain, and
       the pass-through bus in every cycle through the resets.
   * - ``gaps``
     - Single and long valid gaps with a pattern across the gap, and a sweep
       of near misses: at each alignment the committed pattern with each
       single bit changed must not fire.
   * - ``taps``
     - All six taps non-zero, so that a stale neighbour changes decisions.
   * - ``lms``
     - Convergence on a known channel at cursor offset 0 and then 1, with the
       taps compared in every cycle and the symbol error rate falling.
       ``+cursor=0`` or ``+cursor=1`` runs one offset alone.
   * - ``cursor``
     - Cursor offset changes in traffic in both directions, with
       ``sym_valid``, the window count and the taps checked.
   * - ``extremes``
     - Every saturation point and rounding tie of both signs.
   * - ``carries``
     - Operands for the partial-product compressors. Tap sets give every
       radix-4 Booth digit value at every digit of every tap, on z over its
       full 10-bit range (a CTLE of alternating gain 2 and -2) and on 8-bit
       z, and CTLE settings do the same for every coefficient. Then each
       sample is chosen so that the FFE sum of its own position lands within
       half of w_0 of a threshold or a target, with the LMS on at step 0, so
       that an error in any column of the sum changes a decision or an
       accumulator.
   * - ``review``
     - The cases of the second review: pattern reprogramming in traffic,
       periodic gaps with the period of the tap count, and taps loaded with
       adaptation off and written while the LMS updates.


Own checks
----------

These scripts cover what the sign-off command does not judge. Each prints its
progress, ends with a line that says PASS or FAIL, and exits with 1 on a miss
or when it cannot measure. Each was seen to fail on the bad input in the
table. For every check but the SLVT share of the tile's stages, a make target
runs the bad input and expects that failure (``make four-state-fault``,
``make scan-shift-tile-fault``, ``make flat-timing-fault``,
``make coupling-bound-fault``, ``make design-figures-fault``,
``make strobe-report-fault``, and ``make ci-floorplan``, which holds both).

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Limit
     - Bad input that it rejects
   * - Four-state simulation in Icarus: no control output is unknown after
       either reset, with every input of a domain unknown while its reset is
       low
     - ``make four-state``
     - No unknown control output
     - A copy without the reset of the trigger count (2 unknown output
       values)
   * - Scan shift through every chain of a netlist, with the inversion of
       each SDFH link counted
     - ``make scan-shift-tile``, ``make scan-shift-top``
     - Every chain shifts its pattern unchanged
     - A tile netlist with the scan input of its first scan flip-flop tied
       low, which the chain trace rejects before simulation
   * - Floorplan and scan targets (utilization, aspect, pin edges and
       layers, routing layers, scan cells and chains)
     - ``make ci-floorplan`` on the placed tile, ``make floorplan-final-tile``
       and ``make floorplan-final-top`` on the final databases
     - The Rems-TRIG specification, section Floorplan
     - A tile with one pin moved off its edge and one flip-flop taken off
       its chain
   * - SLVT share of each stage of the tile
     - ``make tile-vt``
     - 32% of cells
     - A missing database
   * - Flat timing of the twelve tiles and the top
     - ``make flat-timing``
     - No negative setup or hold slack in either mode at SS or FF, a
       parasitic network on every loaded net, every cell linked, every
       register clocked and every port budget counted from a register of
       the top
     - ``make flat-timing-fault``: a missing tile netlist, a tile SPEF
       without its first net inside the tile (one clock leaf net in every
       tile copy), and a copy of the top's SDC that counts the port budgets
       from the mean of all registers, the tiles' included
   * - Coupling of the top's M6 over the tiles' M5, added to the tile's
       timing
     - ``make coupling-bound``
     - No negative setup or hold slack in the tile at SS or FF with the
       bound added
     - ``make coupling-bound-fault``: a missing tile database, and
       extraction rules without the table of M5 under M6
   * - Design figures of both levels and of the whole design
     - ``make design-figures``
     - SLVT at most 32% of cells at each level and for the whole design.
       Utilization, insertion delay and skew are printed without a limit.
     - ``make design-figures-fault``: a tile with 40% of its cells swapped
       to SLVT, and a missing tile SPEF
   * - Worst setup at SS and hold at FF of the registered strobes (commit,
       disarm, ``TAP_k`` writes), the LMS's copies of ``CTRL.adapt_en`` and
       ``CTRL.step`` into and out of the copy, the core reset synchronizer's
       output, and the trigger's and the LMS's reset registers into and out
       of each, with paths to scan inputs left out
     - ``make strobe-report`` on ``STROBE_STAGE`` (``final`` by default,
       ``STROBE_PARASITICS`` to replace the stage's estimate)
     - No limit, the figures go into the run record. Every named register
       must exist and every group must have a path with a slack.
     - ``make strobe-report-fault``: the disarm group ending at a register
       that does not exist, and at the LMS's reset register, which it does
       not reach


Flat timing
~~~~~~~~~~~

Each level's sign-off run writes the inputs that the flat timing reads:

=====================================  ============================================
Input                                  Default
=====================================  ============================================
Final netlists (``TILE_NETLIST``,      ``build/signoff/rems_tile/layout/final.v``
``TOP_NETLIST``)                       and the same under ``rems_trig``
Parasitics (``TILE_PARASITICS``,       ``parasitics/SS.spef`` and ``FF.spef`` of
``TOP_PARASITICS``)                    each run
Constraints (``FLAT_CONSTRAINTS``)     ``rems_trig_func.sdc``, ``rems_trig_shift.sdc``
                                       in ``flow/constraints``
Cells                                  The platform's SS and FF NLDM files in the
                                       LVT, RVT and SLVT flavours
=====================================  ============================================

You can name other inputs with the make variables in the table, for example
netlists and SPEF written from a routed database before a sign-off run exists.

OpenSTA (``sta``) links the top's netlist with the tile's netlist in all
twelve copies. It reads the top's SPEF and then the tile's SPEF once for each
copy, with ``-path``. The order matters, because OpenSTA joins a net that
crosses a tile's edge to the tile's part of it only when the top's SPEF is
read first. The top's SDC of each mode is read as it stands, so the clocks,
the 5% derates, the uncertainties and the port budgets are those of the top's
own sign-off. Each corner and mode has a session of its own, two of them at a
time (``FLAT_JOBS``). A session takes about 3 minutes and under 6 GB.

The cells are read as the kit ships them.

Each session reports the WNS and TNS of setup and hold, and the worst path of
each kind: inside a tile, across a tile's edge (including from one tile to
another) and inside the top. The full paths and the clock reports are written
to ``build/checks/flat_timing/CORNER_MODE.paths``. The worst slack of the paths
found is compared with OpenSTA's worst slack, so that a path that the sorting
missed fails the check. Endpoints without a timing check, such as the first
stage of a reset synchronizer, are listed and not judged, because each
level's own sign-off judges its constraints.

The port budgets count from the clock reference of the specification
(Timing budgets): the top register nearest the mean clock arrival of the
top's own registers. The top's SDC finds the tiles as hierarchy in this
session and leaves their registers out, so flat timing counts from the same
register as the top's sign-off. Each session prints the reference register of
each clock with its arrival, and fails if the reference lies inside a tile.

Note that the top's sign-off reads each tile through its Liberty view, and
the view's setup and hold values carry no derate. OpenSTA's
``write_timing_model`` sets the SDC's derates aside while it builds the model,
and the top applies its own derates to delays but not to check values. A
view's setup value at an input pin is therefore short by 5% of the pin's
internal data delay plus 5% of the tile's internal clock latency, which was
10.8 to 17.3 ps at SS on the routed tile of run 13, and its hold value by 6.5
to 9.9 ps at FF. Flat timing applies the derates inside the tiles and shows
those paths as they are.

Coupling over the tiles
~~~~~~~~~~~~~~~~~~~~~~~

The top routes M6 over the tiles, whose own routing stops at M5, so neither
level's extraction sees the capacitance between them. ``make coupling-bound``
bounds it. It reads both final databases (``TOP_DATABASE``,
``TILE_DATABASE``), maps every M5 shape of the tile's signal nets into each of
the twelve copies, and measures its overlap with every M6 shape of the top.
The tile pins of every copy must land on the top's pins of that copy, or the
check fails.

Each overlap adds a plate term over its area and a fringe term along its
edges. Both come from the platform's extraction rules
(``rcx_patterns.rules``), since the technology LEF gives no capacitance: an
isolated M5 wire under an M6 plane (0.0676 fF/um at 0.024 um) and an isolated
M6 wire over an M5 plane (0.0733 fF/um at 0.032 um) give 0.712 fF/um2 of
plate and 0.025 fF/um of fringe. A crossing of two minimum wires then adds
about 0.003 fF.

The crossings of top signal wires count twice on late paths, for an
aggressor that switches against the tile's net, and those of supply straps
once. Early paths keep the SPEF as extracted, which is the case of an
aggressor that switches with the net. Each net takes its worst copy, and its
capacitance is put on the net's pin nearest to each crossing, because the
SPEF's inner nodes have no position. The tile is then timed with its own
functional SDC, its netlist and both SPEFs (``read_spef -min`` as extracted,
``-max`` with the crossings), once as extracted and once with the bound.
``COUPLING_MILLER`` sets the factor on signal crossings.

The bound leaves out the via landing pads on M5 and M6, the coupling from M7
through gaps in M6, the shielding of one crossing by its neighbours, and the
timing windows of the aggressors. It does not add the same capacitance to the
top's M6 nets, which gain up to 2.5 fF each, nor to the tile's views.

Design figures
~~~~~~~~~~~~~~

The design figures read each level's final database as the sign-off run wrote
it (``TILE_DATABASE``, ``TOP_DATABASE``, by default ``layout/final.odb``), its
parasitics, and at the top the tile's Liberty views (``TOP_VIEW_DIR``).

=================  =========================================================  ==========================
Figure             Definition                                                 Limit
=================  =========================================================  ==========================
SLVT share         SLVT cells over all cells, taps, fill and decaps left      32%
                   out. The whole design counts the tile twelve times and
                   the top's own cells once.
Utilization        Cells and taps, and at the top the tiles, over the core    None (tile target 52%)
Insertion delay    Mean, least and greatest latency of the registers of each  None
                   clock under the functional SDC, at SS and at FF. A
                   register's latency is taken midway between its early and
                   late arrival, so the derates cancel.
Skew               Greatest less least latency of the same registers          None
=================  =========================================================  ==========================

At the top, the clock's arrival at the twelve tile clock pins is printed as
well. The flat timing prints the same latency figures over every register of
the flat design.

Full sign-off
~~~~~~~~~~~~~

``make signoff`` builds both levels from the checkout, runs the sign-off
command on each and then every own check:

=========================  =================================================  ==============
Step                       What it runs                                       Needs
=========================  =================================================  ==============
``tile_gds``               ``make tile-gds``
``tile_views``             ``make views`` and the tile's typical view         ``tile_gds``
``top_gds``                ``make top-gds``                                   ``tile_views``
``signoff_tile``           ``signoff run signoff/rems_tile.toml``             ``tile_gds``
``signoff_top``            ``signoff run signoff/rems_trig.toml``             ``top_gds``
``scan_shift_tile``        Scan shift of the final tile                       ``tile_gds``
``scan_shift_top``         Scan shift of the final top and tiles              ``top_gds``
``four_state``             ``make four-state``
``flat_timing``            ``make flat-timing``
``coupling_bound``         ``make coupling-bound``
``design_figures``         ``make design-figures``
``floorplan_tile``         ``make floorplan-final-tile``                      ``tile_gds``
``floorplan_top``          ``make floorplan-final-top``                       ``top_gds``
``flat_timing_fault``      ``make flat-timing-fault``
``coupling_bound_fault``   ``make coupling-bound-fault``
``design_figures_fault``   ``make design-figures-fault``
=========================  =================================================  ==============

Every step runs even when an earlier one fails. Only a step whose needed step
failed is not run, and it counts as failed. The previous sign-off output is
removed first, so that no check reads a stale netlist or SPEF. A sign-off run
that ends in ``SIGNOFF OPEN`` counts as open. At the end a table gives each
step's verdict, and the command exits with 1 if any step failed. Each step's
log is ``build/signoff/steps/STEP.log``.


Mutants and coverage
--------------------

``signoff run signoff/rems_trig.toml --only lock,design,bench,coverage -j 4``
passed every run of the bench, which took 23.1 s of simulation together
on a loaded machine (``carries`` 2.2 s). Lines reached 99.3% (281 of 283) and branches 99.0% (97
of 98). The lines of the APB side that are not reached end an access that met
a core reset after its acknowledge had already risen.

``signoff run signoff/rems_trig.toml --only mutants -j 4`` draws 30 mutants
over all modules and 20 in control logic. With the default draw every mutant
was caught (30 of 30, two others proved equivalent, and 20 of 20). A second
draw (``--seed 2``) passed its bars with 28 of 30 and 18 of 20 caught. Its
four survivors are the same with and without the ``carries`` run and the
random start of the reset runs, and they stay listed here:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reading
   * - The first stage of the core side's view of the APB reset stuck at 1
     - It changes the result only when ``presetn`` falls in the two
       ``pclk`` cycles before an access is launched. The specification
       leaves that outcome free, so no test can tell the two apart.
   * - In tile 7, the level-1 carry of column 11 of the FFE read tree (rows
       27 to 29, tap 5) held at 1 where the level-2 compressor ANDs it with
       the correction row
     - Equivalent. The term is 1 only when bit 12 of the correction row is 1.
       At six taps that row is 2,111 plus the negation ones of all taps, and
       a tap adds at most 277 (its Booth digits 4, 2, 1 and 0 negative), so
       the row never exceeds 3,773 and its bits 12 to 20 are always 0. An
       enumeration of all 512 values of a tap confirms it. The command's
       proof did not finish, because the row comes from a register.
   * - The reset of one tile stuck at 0, at the top (tile 3) and at the tile
       pin (tile 6), two mutants
     - The tile resets only its write pointer, and every read address counts
       back from it, so the pointer only decides which word holds which
       window. A two-state simulation gives the same outputs from any start
       state: a copy with the reset of tile 7 held at 0 passed the reset
       runs, ``registers``, ``workload`` and ``carries`` from three random
       starts. The four-state simulation rejects that copy (4,299 unknown
       values on ``sym_data`` at positions 14 and 15), because the pointer
       never leaves its unknown start.

The ``carries`` run was checked once with a copy of the bench that recorded
each carry of every compressor in the twelve tiles, and that copy is not kept.
The run alone takes both values at 15,072 of the 21,240 carry bits of the
CTLE, FFE and tap recoder trees, the same bits as the eleven other runs
together. A bit-level model of the trees, fed with random and corner operands
over the full ranges of taps, coefficients and samples (1,200,000 sets for the
FFE and the recoder, 480,000 for the CTLE), reached no other bit, and never
set the remaining 6,168 (columns above the rows of a group, and columns that
the constant rows hold at 0). A stuck-at fault placed in turn on 90 carries
and compressor terms of tile 7 was caught by the ``carries`` run alone exactly
when the other runs caught it (68 faults). None of the other 22 changed its
carry for any operand set of the model, so they are taken as equivalent.

Results of the own checks
-------------------------

The tile's full sign-off run passed its gate-level simulation on the
synthesized and the final netlists (24 of 24 items). The scan shift passed
on the final tile (one chain of 1,133 flip-flops) and on the top after its
clock tree, through all sixteen chains: the twelve tile chains and the top's
own four (986, 205, 848 and 88 flip-flops). The four-state simulation passed
on the RTL. Each bad input in the table above was rejected.

A sign-off run of the top on its database after the clock tree
(``signoff run signoff/rems_trig.toml -D stage=cts``) passed the gate-level
simulation on the synthesized netlist and on that netlist (24 of 24 items).

On the routed top (run record 10), the top's full sign-off run passed the
gate-level simulation on the synthesized and the final netlists (24 of 24
items). The scan shift passed on the final top through all sixteen chains
(986, 205, 848 and 88 flip-flops in the top's own four), and the floorplan
check passed on the final top. The design figures passed: 0.0% SLVT at the
top and 0.9% for the whole design of 239,683 cells. Flat timing ran on both
levels' sign-off netlists and parasitics and failed: setup -12.9 ps at SS
(the APB crossing's held address through the LMS read select, and -12.3 ps
from tile 8 into the south row sum) and hold
-8.3 ps at FF at 281 pass-through input registers, whose port budget counts
from the mean clock arrival of all 15,635 registers when the tiles are timed
flat.

On the third pass of the top (run record 13, commit 4224b80, working build),
the top's full sign-off run passed the gate-level simulation (24 of 24 items),
the scan shift passed through all sixteen chains, the floorplan check and the
design figures passed (0.0% SLVT at the top, 0.9% for the whole design of
241,362 cells), and the tile's sign-off run, repeated on the same tile, gave
``SIGNOFF PASS rems_tile``. Flat timing failed: setup -2.9 ps at SS at two
endpoints (the worst ``u_core_regs/level2[1]`` into ``level_q[25]`` of tile 6,
whose tile pin had +15.5 ps on the tile's view at sign-off), and hold at FF -16.7 ps on the shift
path that the sign-off also fails and -8.9 ps to -0.1 ps at 50 sample input
registers, whose port budget again counts from the mean of all registers.

Flat timing was run again on the same netlists and SPEF once the top's SDC
left the tiles' registers out of the reference (``make flat-timing
FLAT_JOBS=4``, 209 s). It counted the port budgets from the registers that the
top's sign-off used, ``u_pass_through/west_stage[473]`` at SS (638.0 ps) and
``u_nbr_exchange/nbr_ctle[13]`` at FF (414.9 ps), and the 50 sample input
registers kept 2.3 ps of hold at FF, as at sign-off. It still failed on the
two setup endpoints at SS (-2.9 ps) and on the shift path at FF (-16.7 ps).

.. list-table::
   :header-rows: 1

   * - Flat timing on run 13
     - Reference of ``clk``, SS and FF
     - Hold at FF, sample inputs
     - Failing hold endpoints at FF
   * - Mean of all 15,635 registers
     - 627.2 ps and 403.6 ps, inside tiles 3 and 0
     - -8.9 ps (50 registers)
     - 51
   * - Mean of the top's own registers
     - 638.0 ps and 414.9 ps, as the top's sign-off
     - +2.3 ps
     - 1 (the shift path)

The coupling bound on the same routed databases (``make coupling-bound``,
81 s, of which 54 s for the crossings) found M5 under the top's M6 on all 1,581
tile nets that have M5, and added 0.85 pF in all on late paths, at most
3.7 fF on one net (``net3198`` in tile 11: twice 1.54 fF of signal and 0.58 fF of
supply crossings). The tile's timing with the bound failed:

=====  ======  ===============  ============  =======  =============
Check  Corner  Paths            As extracted  Bound    Factor 1 only
=====  ======  ===============  ============  =======  =============
Setup  SS      inside the tile  10.1 ps       -5.8 ps  0.9 ps
Setup  SS      from the inputs  58.1 ps       45.5 ps  50.7 ps
Hold   SS      inside the tile  20.5 ps       14.6 ps  17.1 ps
Hold   FF      inside the tile  4.3 ps        3.7 ps   3.9 ps
Hold   FF      from the inputs  11.3 ps       6.9 ps   8.6 ps
=====  ======  ===============  ============  =======  =============

The worst path is a register file read, from ``read_addr[41]`` to
``ffe[1].equalizer/partial_q[6]``, and five endpoints of that kind miss. With a
factor of 1 on the signal crossings, as the extraction treats the coupling it
does see, setup keeps 0.9 ps.

The tile's routed Vt swap keeps a setup margin for this coupling. At 20 ps
the bound on run 20's layout gave -0.2 ps inside the tile at SS; at 30 ps it
gave +5.7 ps on the same top (run record 21), and at 40 ps +21.2 ps on the
top rebuilt in run 22 (833.6 fF on 1,467 nets, the worst path a register-file
read into ``ffe[1].equalizer/partial_q[98]``).
