# Rems-TRIG

Rems-TRIG is the PAM4 pattern trigger of one oscilloscope channel. Every cycle of
its 1.107 GHz core clock (903 ps) it takes 24 samples of 8 bits, filters them with
a 4-tap CTLE, equalizes them with a 6-tap FFE adapted by sign-sign LMS, slices
them into Gray-coded PAM4 symbols and compares the decoded stream at all 24
alignments against a 32-symbol masked pattern. Beside it, a 512-bit pass-through
bus crosses the block in exactly two cycles. The block is hardened on ASAP7 as
twelve identical tiles (`rems_tile`, two symbol positions each) and a top
(`rems_trig`).

![Routed top: two rows of six tiles, the spine between them, the west and east zones](runs/rems_trig_final.png)

The tile is signed off. `make signoff` on a clean checkout of commit 6114fb9
(run 18) gave `SIGNOFF PASS rems_tile`, with setup +20.1 ps at SS and hold
+13.3 ps at FF, and `signoff run signoff/rems_tile.toml --release` on the same
databases passed the release bars. The top is **not signed off**: the same
run gave `SIGNOFF FAIL rems_trig` on one item, a clock pin that reaches
159.3 ps of slew at TT against 60 ps, and every other check of the top passed,
with setup +15.0 ps at SS, hold +6.9 ps at FF, no router violation and DRC and
LVS clean. Flat timing of both netlists, the coupling bound and the design
figures passed on that build. Two clean builds of one commit give identical
stage databases, and the tile's stages came out identical on a second machine
(runs 15 and 17). What stays open is listed under Open items and in
`signoff/pending`. Release 1.0 waits for the top.

RTL freeze is declared at commit 016d6dd. The tile's RTL is unchanged since
commit 69649d7 (commit 820cc10 rewrites one line of the tap recoder without
changing its logic). From here on an RTL change needs a reason from a report,
a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 903 ps, 27 ps uncertainty, 5% OCV | tile +20.1 ps, top +15.0 ps at sign-off | run 18, commit 6114fb9 |
| Hold at SS and FF | 8 ps uncertainty | tile +13.3 ps, top +6.9 ps at sign-off | run 18 |
| Port skew | port registers within 5% of the period (45.2 ps) of the mean | tile 8.3 ps, top 45.0 ps | run 18 |
| Throughput | 24 symbols per cycle, no stall | 24.0 (`workload` run) | run 18 (bench in sign-off) |
| Pass-through bus | exactly two cycles, data unchanged | checked in every cycle of every run | bench |
| SLVT share | at most 32% of cells | tile 1.3%, top 0.3% (75 of 22,947; whole design 1.2%) | run 18 |
| Tile utilization | 52% | 53.9% routed | run 18 |
| Tile die | at most 4,830 um2, about 1:1.5 | 56.43 x 83.70 um (4,723 um2), 1:1.48 | run 18 |
| Top die | at most 84,700 um2, about 2.5:1 | 463.70 x 180.36 um (83,633 um2), 2.57:1 | run 18 |
| Channels and spine | at most 12 um | channels 10.03 um, spine 11.88 um | run 07 (floorplan unchanged) |
| Routing | no overflow, no violation | both levels 0 overflow and 0 router violations; DRC and LVS pass at both levels | run 18 |
| Static drop | 3% (1% tile, 2% top) | tile 0.142%, top 1.686% | run 18 |
| Power | reported | tile 9.31 mW, top 136.5 mW with every tile | run 18 |
| Tile size | 25,000 cells planned | 18,785 cells routed; the plan is corrected, nothing added | runs 01, 18 |
| Top size | 17,000 cells planned | 22,947 cells routed | run 18 |
| Mutants, coverage | 26 of 30 and 14 of 20 caught; 90% lines and branches | 30 of 30 and 20 of 20; 99.3% lines, 99.0% branches | doc/verification.rst |

## Tools

The project needs the machine's `signoff` command, which is its sign-off and
which it never wraps or copies, OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`) and Python 3.

## Test command

    make ci

This runs `signoff run --only lock,design,bench,coverage,mutants` on the top,
the tile flow through global placement with its constraint, macro and supply
checks, the project's floorplan and scan check on the placed tile together with
a deliberately bad copy that it must reject, `signoff run --early` on the placed
tile and on the top's netlist, the four-state simulation and the tile's scan
shift. `.ci/run` calls it.

## Build

| Target | Result |
|---|---|
| `make tile-place`, `tile-cts`, `tile-global-route`, `tile-route`, `tile-final`, `tile-gds` | tile stages, each saving `build/rems_tile/STAGE.odb` |
| `make views` | the routed tile's LEF and its SS and FF Liberty, each corner in a session of its own, with the OCV derates carried into the input checks |
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each, and every own check, with a verdict for each step |
| `make tile-taps` | synthesis at 4, 5 and 6 taps |
| `make top-place`, `top-cts`, `top-global-route`, `top-route`, `top-eco`, `top-vt-swap`, `top-final`, `top-gds` | top stages on the routed tile's views, each saving `build/rems_trig/STAGE.odb` |
| `make top-place TOP_TILE_VIEWS=placed` | top stages on the placed tile's views |
| `make checks`, `flat-timing`, `design-figures`, `coupling-bound` | own checks: four-state simulation, scan shift at both levels, flat timing, SLVT share, utilization, skew and insertion delay, and the top's M6 coupling added to the tile's timing |
| `make strobe-report` | the worst setup at SS and hold at FF of the registered strobes, the LMS's copies of `CTRL` fields and the reset registers, in `build/rems_trig/STAGE_strobes.rpt` (`make strobe-report-fault` shows it failing on a missing register and a group without a path) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, checked (`make handoff-fault` shows the check failing on bad views) |
| `make -f tb/bench.mk bench-taps` | the bench at 4 and 5 taps |

A stage reruns when the content of its inputs changes. `build/` is a local
folder and is never committed.

## Open items

- The top's clock slew, the one item in `signoff/pending`: the register
  `u_pass_through/west_stage[8]` hangs on a level-4 net of the top's clock
  tree, which the tree builder's long-wire repair drives with one buffer
  (BUFx16f) across 50 um to eight leaf buffers, and its clock pin reaches
  159.3 ps at TT against 60 ps (run 18). The later stages leave clock nets
  alone, so the fix belongs to the tree itself.
- The top's port skew passes with 0.1 ps to spare (45.0 ps against 45.2 ps
  at SS, run 18).

Beyond the sign-off, these parts of the closure plan were not done or not
fully shown:

- The top's clock is a tree built by the stock tree builder and balanced by a
  script that delays early register groups, not a designed trunk with
  matched taps. After the routed balance its leaves spread from -69.1 to
  +54.9 ps around the mean at SS, and the port registers meet the 45.2 ps
  port skew at 45.0 ps (run 18).
- The top's ECO is not incremental. It routes every signal net afresh after
  its repair, so the hold margin of the routed repair (30 ps) covers the
  change that the route makes to the clock (14 to 25 ps in runs 13 and 16).
  The cause of the 205,000 router violations of the earlier incremental
  attempt was not found.
- The coupling between the top's M6 and the tile's M5 is bounded, not
  extracted: with every crossing added to the tile's late paths, setup inside
  the tile keeps +0.4 ps at SS (run 18), far under the +10 ps that closure
  aimed at.
- Flat timing gives setup +14.3 ps across a tile edge where the top's
  sign-off, on the tile's views, gives +15.0 ps for the whole top, so this
  build does not show that a view is never kinder than the flat netlist at
  every pin.

## Documents

`doc/spec.rst` (specification), `doc/interface.rst` (ports and registers),
`doc/verification.rst`, `doc/integration.rst`, `doc/design_review.rst` and
`runs/README.rst` (run table and records).
