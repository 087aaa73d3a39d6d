Coupling bound: the tile's routed Vt swap at a 30 ps margin
============================================================

Run 20 passed the sign-off at both levels but failed one own check: the
coupling bound, which adds the top's M6 crossings to the tile's late paths at
a Miller factor of 2, took setup inside the tile from +20.1 to -0.2 ps at SS.
The tile's routed Vt swap (``flow/scripts/vt_swap.tcl``) had been given a
margin of 20 ps for that coupling after run 13, where the bound took 16 ps.
The worst internal paths are register-file reads (``read_addr`` into the FFE's
``partial_q``), which run under the top's M6 in every copy.

This run is ``make signoff THREADS=6 ROUTE_THREADS=8`` at commit 7146a6f in a
copy of run 20's clone (``/var/cache`` folder ``clone23``). The tile reran
from its Vt swap, whose script changed. Its LEF and its SS, TT and FF models
came out byte-identical to run 20's, since the swapped cells lie on internal
paths only, so every top stage kept run 20's digest; the top's GDS was
written again with the new tile.

Change
------

- The tile's routed Vt swap margin went from 20 to 30 ps (41fce95), and the
  tile's recorded figures with it (7146a6f).

Tile
----

===============================  ====================  =====================
Figure                           Run 20                This run
===============================  ====================  =====================
Cells to SLVT in the routed      31                    139
swap
Setup at SS / hold at FF         +20.1 / +13.3 ps      +30.0 / +13.3 ps
SLVT share                       1.3% (245 cells)      1.9% (353 cells)
Power (sign-off, TT)             9.31 mW               9.32 mW
===============================  ====================  =====================

Stage digests up to ``eco`` are run 20's; ``vt_swap`` 81f82e69abebb015 and
``final`` 94caec0948f526d1 are new. The top's digests are run 20's (``final``
1868ea06e4298ddb).

Results
-------

- ``signoff run``: SIGNOFF PASS rems_tile, SIGNOFF PASS rems_trig (29
  passed). The top's figures are run 20's, but for power, 136.2 mW (136.0 in
  run 20).
- Coupling bound: PASS. 829.7 fF on 1,467 tile nets, as in run 20, since the
  top did not change.

  ======  =====  ================  =========  =========  ======
  Corner  Check  Paths             Extracted  Bound      Change
  ======  =====  ================  =========  =========  ======
  SS      setup  inside            +30.0 ps   +5.7 ps    -24.3
  SS      setup  from an input     +81.8 ps   +74.2 ps   -7.6
  SS      hold   inside            +35.6 ps   +31.5 ps   -4.1
  FF      hold   inside            +13.3 ps   +12.2 ps   -1.1
  FF      hold   from an input     +14.3 ps   +10.1 ps   -4.2
  ======  =====  ================  =========  =========  ======

  The worst bound path is another read, ``read_addr[37]`` into
  ``ffe[1].equalizer/partial_q[28]``, which the coupling slows by 24.3 ps.
- Flat timing: PASS, setup +6.1 ps at SS (``scan_in[2]`` into tile 2) and hold
  +9.9 ps at FF, as in run 20; inside a tile +30.0 ps at SS.
- Every one of ``make signoff``'s 22 steps passed: both sign-off runs, the
  hand-off and its fault case, scan shift at both levels, four-state, flat
  timing, the coupling bound, the design figures (SLVT 1.9% in the tile, 1.7%
  over the design), the floorplan checks, the strobe report and every fault
  case.

What followed
-------------

The bound passed with +5.7 ps, short of the 10 ps that closure aims at, on
the one top that the tile had seen. The next top routes its M6 anew, so the
margin went to 40 ps (e5b0c2e): on run 20's routed tile that swaps 262 cells
and gives setup +40.6 ps at SS, hold unchanged (run record 22).
