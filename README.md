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

The design is **not signed off**. The tile is routed to GDS and its sign-off
run gave `SIGNOFF PASS rems_tile` (run 06). The top is routed to GDS on the
routed tile's views. Its third pass (run 13: a clock balance that keeps the
slack of the paths it moves, and strong drivers on the broadcast chains) meets
setup (+1.6 ps at SS), the port skew, the clock slew and the static drop, and
its full sign-off run, recorded in `runs/signoff.csv`, leaves one hold miss
open: -16.7 ps at FF on one scan shift path inside the LMS. That run said
`SIGNOFF FAIL` only because two pending rows of run 12 no longer had a miss
under them; `signoff/pending` now lists the hold miss alone.
`make signoff` on a clean checkout of the same flow (run 14) rebuilt both
levels and ran every step: `SIGNOFF PASS rems_tile`, and a top that misses
setup by 61.3 ps, hold and port skew, because the rebuilt tile differs from
the working build's (see Open items).

RTL freeze is declared at commit 016d6dd. The tile's RTL is unchanged since
commit 69649d7 (commit 820cc10 rewrites one line of the tap recoder without
changing its logic). From here on an RTL change needs a reason from a report,
a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 903 ps, 27 ps uncertainty, 5% OCV | tile +10.1 ps, top +1.6 ps at sign-off | runs 06, 13 |
| Hold at FF | 8 ps uncertainty | tile +4.3 ps; top -16.7 ps at sign-off (1 of 7,456 endpoints, a shift path) | runs 06, 13 |
| Throughput | 24 symbols per cycle, no stall | 24.0 (`workload` run) | bench |
| Pass-through bus | exactly two cycles, data unchanged | checked in every cycle of every run | bench |
| SLVT share | at most 32% of cells | tile 1.0%, top 0.0% (final databases) | runs 06, 10 |
| Tile utilization | 52% | 53.2% routed | run 06 |
| Tile aspect | about 1:1.5 | 56.4 x 83.7 um, 1:1.48 | run 06 |
| Top aspect | about 2.5:1 | 463.7 x 180.4 um, 2.57:1 | run 07 |
| Channels | at most 12 um | 10.03 um, spine 11.88 um | run 07 |
| Top routing | no overflow, no violation | global route 0 overflow; detailed route 0 violations; sign-off routing and DRC (258 rules) pass | runs 09, 13 |
| Layers | tile M1 to M5, top to M7, M8 and M9 power | held by the floorplan check | runs 04, 05 |
| Static drop | 3% (1% tile, 2% top) | tile 0.22% (VSS) and 0.17% (VDD), 9.27 mW; top VSS 1.662% and VDD 1.399% with every tile's current, 135.3 mW | runs 06, 13 |
| Tile size | 25,000 cells planned | 18,391 cells routed; the plan is corrected, nothing added | runs 01, 06 |
| Top size | 17,000 cells planned | 18,991 cells routed (1,500 of them trunk buffers); 239,683 cells with the tiles | run 10 |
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

- Top hold: one shift path misses by 16.7 ps at FF (run 13). The ECO routes
  every net afresh after its repair, which moves clock wires; a hold fix on
  the routed database with an incremental route was tried and did not work
  (run 13).
- The build is not repeatable: a clean build and the working build of one
  commit at the same thread count gave tiles that differ in one mirrored cell after the
  tile's clock tree stage, and the tops built on them came out at -16.2 ps and
  -103.2 ps of setup at global route, and at +1.6 ps and -61.3 ps at sign-off
  (runs 13 and 14). The figures in `runs/signoff.csv` are from the working
  build of run 13, so `make signoff` on a clean checkout fails the record.
- Flat timing on run 13's top: setup -2.9 ps at two tile pins that the
  tile's view gave +15.5 ps, hold -16.7 ps on the sign-off's shift path and
  down to -8.9 ps at 50 sample input registers, whose budget flat timing
  counts from the mean of all registers (run 13).
- The trigger's commit and reset paths cross the die from the register bank
  to the pattern clock gate in one cycle: -47.9 ps in run 12, +14.1 ps in
  run 13, where the balance left the reset synchronizer's leaf early.
- Neither level's parasitics hold the coupling between the top's M6 wires and
  the tile's M5 shapes, so it is not timed (run 10).

## Documents

`doc/spec.rst` (specification), `doc/interface.rst` (ports and registers),
`doc/verification.rst`, `doc/integration.rst`, `doc/design_review.rst` and
`runs/README.rst` (run table and records).
