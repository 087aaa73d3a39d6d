Top global route without overflow
=================================

Run 07 left the top's global route overflowing (FastRoute 105,875). This run
found the cause in the router's model of the layers over the tiles, cut the
number of long wires, and moved hold repair off the functional paths. The top
then routed globally with no overflow.

Cause
-----

The tile's abstract blocks M1 to M5 over the whole tile. FastRoute halves the
capacity of a layer over a macro whose abstract blocks the layer below it, so
M6, the only horizontal layer over the tile rows, kept about 4 of its 9 tracks
in each gcell there. The routing resources of the top after its clock tree
(``global_route -congestion_iterations 0 -verbose``) show it::

   Tiles placed, tile LEF as written     M6 Horizontal  1210623
   Tiles removed                         M6 Horizontal  1999131
   Tiles placed, M6 as the top layer     M6 Horizontal   649083
   Tile LEF without its M5 obstruction   M6 Horizontal  1999131

The pass-through bus alone takes 256 of those tracks over each tile row, so
the router sent the rest of the long nets into the 12 um spine, where M2 and
M4 overflowed. The detailed router has no such rule and sees the full M6.

Fixes
-----

- The top reads a copy of the tile's LEF without its M5 obstruction
  (``build/rems_trig/rems_tile_route.lef``, written by make from the tile's
  view) and blocks M5 over each tile with a routing blockage of the same size.
  The power grid is unchanged (the same 6,348 V5 cuts on each supply).
- Each configuration, coefficient and cursor bit (174 nets) and each sample
  bit (216 nets) runs as one wire, with one buffer in the spine at each tile
  column that it reaches, chained outward from its driver (1,500 buffers).
  Synthesis had given each sample bit a buffer for every further tile pin, and
  repair had split each broadcast into about five branches from the west zone.
  The 264 sample buffers are removed before the chains are built.
- The LMS selects the accumulator that an APB read addresses, so that 16 bits
  return to the register bank instead of 96 (RTL change).
- Global route derating is set by layer: 0.5 on M2, 0.3 on M3 and M4, 0.25 on
  M5 and 0.1 on M6 and M7.

Nets that cross a north-south cut at x = 100 um, counted by the unit that
drives them through any buffers (placed database after the clock tree):

.. list-table::
   :header-rows: 1

   * - Driver
     - Run 07
     - This run
   * - Pass-through
     - 512
     - 512
   * - Input stage (samples)
     - 401
     - 182
   * - Register bank
     - 225
     - 231
   * - LMS
     - 153
     - 73
   * - Tiles, neighbour exchange, APB and others
     - 137
     - 137
   * - Total
     - 1,428
     - 1,135

Hold repair
-----------

With the congestion gone, setup at SS fell to -118 ps after the clock tree.
repair_timing had put its delay cells on register outputs that drive both a
scan input and functional logic, and inside the LMS row adder that the far
tiles share. A delay cell that adds 30 ps at FF adds about 100 ps at SS::

   u_pattern_trigger/mask[8]/QN -> hold20853 (HB4xp67) -> hold20666 -> hold19229 -> ... hit[9]   -129.6 ps

The chains are stitched by location, so a shift path can join registers whose
clocks differ by more than 100 ps at FF. Failing scan inputs now get a delay
cell in front of the scan input alone, and failing paths that start at a tile
output get one after the tile's pin, before repair_timing handles the rest
(``flow/scripts/hold_top.tcl``). After the clock tree this delayed 384 scan
inputs and 24 tile outputs, and setup was -4.7 ps at SS.

Global route
------------

The incremental reroute after repair stopped on ``GRT-0229`` (a vertical edge
with usage 65535 in the east zone), so the stage routes afresh after each
repair. A fresh route moved the clock's leaf wires and long nets, and the first
one left setup 100 ps worse than the repair had seen, so the stage repairs
twice::

   M6   1753820   610917   34.83%   0 / 0 / 0        (FastRoute, no overflow)
   first route          setup -39.8 ps   hold -34.1 ps
   after repair pass 1  setup -91.8 ps   hold -47.9 ps   (TNS -8,519 ps)
   after repair pass 2  setup -51.2 ps   hold -19.2 ps   (TNS -142 ps)

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Setup WNS at SS
     - Hold WNS at FF
   * - Run 07, clock tree
     - 105,875
     - -73.9 ps (18)
     - -11.5 ps (1)
   * - Trunks only, clock tree
     - 78,851
     - -3.6 ps (1)
     - +6.2 ps
   * - This run, global route
     - 0
     - -51.2 ps (4)
     - -19.2 ps

Four setup endpoints stay open at global route: a decoded symbol into the
compare (-51.2 ps), the core reset into the pattern's clock gate (-39.6 ps)
and into ``armed`` (-16.8 ps), and a tile output into the south row sum
(-34.7 ps). The core reset synchronizer sits at the west edge beside
``rst_n``, and its output crosses the die to the trigger in one cycle. A
trial that fenced it at the middle of the spine gave -133 ps at the pattern
gate after the clock tree, so it was not taken. Detailed routing was started
on this database, and the open paths go to an ECO on the routed database.

CUGR was tried on the same databases and left 16,277 to 19,582 of wire
overflow, most of it on M4 in the spine. It was not used.
