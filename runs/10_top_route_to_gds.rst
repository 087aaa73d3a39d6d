Top detailed route, ECO and GDS
===============================

The top was routed on the global route of run 09 (commit acf27c8), repaired
on its extracted database by a new ECO stage (commit 624777e), filled and
streamed to GDS with the routed tile. This is the first routed top.

Detailed route
--------------

The detailed router ended with no violation after 41 minutes at 8 threads
(peak 16.3 GB)::

   [INFO DRT-0199]   Number of violations = 3507.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 14.       (3rd iteration)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Extracted, it missed setup by 96.8 ps at SS (12 endpoints: two tile outputs
into the LMS row sum and ten configuration bits to the far tiles) and hold by
6.6 ps at FF.

The delay cells and their nets had been given the same name, and in the SPEF
an inner node of such a net (``hold_scan19338:20``) then read as a pin of the
cell, so STA dropped it (``STA-1652``, over 1,000 warnings). The ECO renames
the 464 nets concerned before it extracts, and delay cells now get names that
differ from their nets'.

ECO
---

The ECO repairs on the extracted parasitics (74 buffers in 61 nets and 13
resized cells for slew, 11 cells upsized for setup, 214 short hold paths
delayed at their first load),
routes afresh, because the incremental global route stops on ``GRT-0229``,
and routes in detail again (35 minutes, no violation).

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS at SS
     - TNS
     - Hold WNS at FF
     - DRC
   * - Detailed route
     - -96.8 ps (12)
     - -218 ps
     - -6.6 ps
     - 0
   * - ECO, final
     - -21.0 ps (2)
     - -33.9 ps
     - +7.8 ps
     - 0

Two setup misses are left, and the sign-off's own timing gives the same
figures (2 of 7,462 endpoints, -21.0 ps in the functional mode at SS):

- ``g_tile[8].u_tile/corr_out[1]`` to ``u_lms_update/south_sum[3]``, -21.0 ps.
  The row sum's registers are clocked late against the tiles beside the LMS,
  so its short paths from the near tiles need hold delay while the far tiles'
  paths through the same adder need speed.
- ``u_apb_bridge/held_address`` to ``u_core_bridge/response_data[11]``,
  -12.9 ps, under the one-period bound of the APB crossing. Since the LMS
  selects the accumulator for an APB read, this path crosses from the
  register bank to the LMS and back.

GDS
---

The GDS step read every LEF in the DEF's folder and stopped on a duplicate
``rems_tile`` macro, because the routing copy of the tile's LEF lay there. The
copy now lies in ``build/rems_trig/route_lef``. The GDS then merged with every
LEF cell matched to a GDS cell (8.6 s). The picture is ``rems_trig_final.png``
(the final top, with the layers above M4 hidden).

Sign-off
--------

``signoff run signoff/rems_trig.toml --record`` on the final database and GDS
(after the tile's own run again gave ``SIGNOFF PASS rems_tile`` on the
current RTL)::

   SIGNOFF OPEN rems_trig (not signed off): 26 passed; open: ir, slack, clocks
   OPEN  slack   setup/func/SS: -0.020986 ns, 2 of 7462 endpoints miss, by 0.03389 ns in all
   OPEN  clocks  port_skew/func/SS/clk: 0.069669 ns (at most 0.04515), 204 of 1322 port registers over
                 slew/func/TT: 120.4 ps (at most 60), g_tile[3].tile_rst$_DFF_P_/CLK; 3 of 2127 pins over
   OPEN  ir      drop/VSS: 2.205 % (at most 2), 15.4 mV at delaybuf_19_clk (228.474, 84.78)
   PASS  drc     (the deck ran on 179 of the die's 893 windows)

Routing, LVS, macros, grid, power (134.6 mW with the tiles), the function
checks (bench, coverage 99.3% of lines and 99.0% of branches, mutants 30 of
30 and 20 of 20, gate-level simulation of both netlists, equivalence) and
``levels`` pass. The run's figures are in ``runs/signoff.csv``. The drop is
measured with each tile's current from the tile's own run (review row R2-4).
One run made while the tile's own run was rewriting its report gave the tiles
no current and a drop of 1.24%; it was stopped and is not used.

Own checks on the final databases: the scan shift passed through all sixteen
chains, the floorplan check passed (aspect 2.57, widest channel 10.03 um,
spine 11.88 um, 2,127 scan flip-flops on 16 chains), and the design figures
passed (top 18,991 cells, 0.0% SLVT; the whole design 239,683 cells, 0.9%
SLVT). Flat timing misses setup by 12.9 ps at SS (the APB crossing) and 12.3 ps
(tile 8 into the south row sum), and hold by 8.3 ps at FF at
281 pass-through input registers, whose port budget counts from the mean
clock arrival of all 15,635 registers when the tiles are timed flat.

Tile abstract in the final database
-----------------------------------

The top's database holds the tile as its routing copy of the LEF, without the
M5 obstruction, with the routing blockages over the tiles. The sign-off's
macro check compares the macro's LEF with the one the layout was made with,
so the sign-off configuration names the routing copy. A trial that read the
final DEF back with the tile's LEF as written changed the top's extracted
timing from -21.0 ps setup and +7.8 ps hold to +48.7 ps and -73.3 ps at FF,
with the same wires. The extraction evidently takes the full-area M5
obstruction as metal under every wire over the tiles. Neither database gives
the coupling between the top's M6 wires and the tile's real M5 shapes, and
flat timing reads each level's own parasitics, so that coupling is not timed
anywhere yet. The trial was not kept.

Trials for the next pass
------------------------

The tile reset registers stand alone in the spine, one at each tile, and the
tree builder put four of them on leaf nets with LMS registers 54 to 70 um
away, which made the LMS the latest-clocked unit (up to 744 ps at SS against a
median of 552 ps after global route). With those twelve registers fenced in
the LMS zone, the LMS registers' clocks spread over 36 ps instead of 120 ps,
and global route ended at -14.7 ps setup and -10.7 ps hold (sandbox run, not
routed in detail). Fencing the core reset synchronizer at the middle of the
spine gave -133 ps at the pattern gate after the clock tree and was dropped.
