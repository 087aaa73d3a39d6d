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

Release 1.4.1 (commit 3249782, run record 39) is the signed-off design. It is
release 1.4's layout (design and flow of commit 41b13ab, run record 36),
rebuilt on an empty build folder of a new machine with every stage digest of
release 1.4, and signed off with the scan shift constraints of both levels
mended, so that OpenSTA with the kit's cells passes the clock through every
clock gate in shift: `signoff run` and `signoff run --release` gave SIGNOFF
PASS at both levels on that build, and the own steps of `make signoff` for
the two levels passed on it (two that read no shift constraints, the top's
final report and the ECO patch check's fault, only at the commit before).
The hand-off views differ from release 1.4's only in `LEVEL_shift.sdc`. The
top's clock is a trunk drawn from the floorplan: a binary tree of BUFx16f
from the centre of the spine, on wide M6 and M7, with eight taps at the same
depth and wire length, and local trees under the taps (Rems-TRIG
specification, section Clocks, modes and corners). The tiles' clock pins lie within 5.0 ps of each
other at SS, 307.8 ps after the port, and the port registers within 14.7 ps
of their mean at SS, 11.5 ps at TT and 10.4 ps at FF. The routed ECO repairs
hold to 10 ps, routes again only the 740 nets whose pins changed or that lie
over new or changed cells, and keeps the wires and patches of the other
18,835 nets, every clock net among them. The tile has setup +40.6 ps at SS
and hold +13.3 ps at FF, the top setup +72.9 ps and hold +9.7 ps, with no
router violation and DRC and LVS clean at both levels. The top holds 2,067
delay cells (5,647 in release 1.1) in 2,822 um2 of cells at 134.44 mW with
every tile (3,133.5 um2 and 136.4 mW). Beside the sign-off, on the same
build, flat timing of both netlists in both modes passed (setup +40.6 ps at
SS, hold +9.7 ps at FF), as did the design figures, the top's scan shift through all sixteen
chains and the bound on the coupling of the top's M6 over the tiles (setup
inside the tile +21.3 ps at SS). Clean builds of one commit give identical
stage databases (runs 15 and 17, run records 29 and 30), and release 1.4's
tile and its top up to the route are release 1.3's, digest for digest, built
on a new machine that held no earlier build.

What stays open is listed under Open items. `signoff/pending` holds one
row, release 1.5's goal on added cells.

![Clock nets of the final top of run record 36 (release 1.4): the trunk on M6 (red) and M7 (yellow) along the spine, the local trees of the end zones on M4 and M5 (blue) and M2 and M3 (green)](runs/rems_trig_clock.png)

## Releases

A release is the design and flow of one commit, built by `make signoff` and
judged by `signoff run --release` at both levels on that build's databases.
The repository holds no tags, so a release is named by its commit.

| Release | Design and flow | Documents | Run | `rems_tile` | `rems_trig` |
|---|---|---|---|---|---|
| 1.0 | 2c4cce2 | 7bee67a | run 20 | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS |
| 1.1 | af50db9 | c0fdc92 | run 22 | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS |
| 1.2 | 0bec8b2 | 1fe9180 | run record 30 | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS |
| 1.3 | 4d6b5d9 | 4d6b5d9 | run record 33 | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS |
| 1.4 | 41b13ab | 41b13ab (built), 39c5b4e (record, `--release`) | run record 36 | SIGNOFF PASS, `--release` PASS | every design check passed, record failed on the moved figures; after `--record`, `--release` PASS |
| 1.4.1 | 3249782 (release 1.4's layout, shift constraints mended) | f316db7 | run record 39 | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS |
| 1.5 (holdoff ECO) | not made | run records 37, 38, 40, 41 | ECO top built at 45880d0; not yet built in the fixed session context of fded8ef | release 1.4's tile | `rems_trig_eco`: SIGNOFF OPEN (goal on added cells), run record 40 |

Release 1.4.1 changes only the scan shift constraints of both levels, which
no layout stage reads: they hold the scan flip-flops' SE pins at 1 in place
of the `scan_en` port, so that the value no longer reaches the clock gates'
test enables, where it turned off each gate's rising arc in OpenSTA and left
the registers behind it unclocked with the kit's cells. With the kit's cells
the tile had 280 endpoints without a check in shift and the top 2,467; with
the mended constraints the tile has none and the top the two reset
synchronizers' first flip-flops, which have none by design, and the newly
timed paths have hold +14.1 ps (tile) and +9.7 ps (top) at FF (run record
39). The sign-off command times the gated registers in either case, since
it drops that arc's condition in its own copy of the cells: its slacks are
the same before and after at every endpoint, and the mend adds the clock
gates' test enables as endpoints (4 in the tile, 16 in the top). The build
was started at commit 1f5f52e on an empty build folder, and the sign-off runs
and own steps were made at 3249782, which adds the tile's recorded figures,
a report script and, for netlists before scan insertion, which hold no scan
flip-flop, a shift SDC that holds no pin.

Release 1.5 adds the trigger holdoff (`HOLDOFF` at 0x090, `STATUS[1]`, ID
revision 0x02; Rems-TRIG specification, section Trigger holdoff (release 1.5))
as a functional ECO on release 1.4's final top, which stays buildable digest
for digest: the RTL and bench changes are patches in `eco/` that make applies
to a copy under `build/`, and `signoff/rems_trig_eco.toml` judges the ECO top
with the same locked limits, a frozen table on release 1.4's final top and
goals on the patch's size. The patched RTL and bench pass lock, design,
bench, coverage and mutants (run record 37). The ECO top built on an empty
folder at 45880d0 (run record 40) gives SIGNOFF OPEN: 29 checks pass, the
frozen table, timing (setup +13.5 ps at SS, hold +5.6 ps at FF), DRC, LVS,
equivalence and the gate-level runs among them, and the goal on added cells
fails: 675 against 580, the cone plan's 523 cells, 146 repeaters in the new
nets across the die and 6 hold buffers. That row stands in `signoff/pending`,
and `runs/signoff.csv` holds this build's figures. The ECO's own checks
(scan shift, four-state, floorplan, flat timing, coupling bound, design
figures, hand-off views) passed on that build, and at 19084d1, with the
build's figures recorded, the ECO's sign-off passes the record check and
stays OPEN on the goal alone. That flow gave other ECO tops from the same
inputs on other machines and under `make signoff` (setup +45.0 and +51.6 ps
at SS), following OpenMP's thread count and the make target that ran the
session. From fded8ef every OpenROAD session runs in a fixed context (see
Build); both levels built so are release 1.4.1's, digest for digest, and the
ECO top built so has not yet been signed off or recorded (run record 41).
The figures above are run record 40's. Release 1.5 is not made: the ECO top
is not signed off.

![Release 1.5's ECO of run record 40: cells added (red) and removed (blue) over release 1.4's final top](runs/rems_trig_eco.png)

Release 1.4 changes only the top's routed ECO: it repairs hold to 10 ps in
place of 18 ps, from the route's losses measured near the margin (run records
34 and 35), and keeps every clock net's driver out of its repair. Its build
(run record 36) was started on an empty build folder at commit 41b13ab with
no pull in between, on a new machine that held no earlier build. The make's
top sign-off step failed on the record check alone, because `runs/signoff.csv`
still held release 1.3's figures; commit 39c5b4e writes the top's rows from
the build, and the `--release` runs at both levels were made at that commit
on the build's databases. The tile and the top up to the route are release
1.3's, digest for digest.

Release 1.3 changes only the top's routed ECO: it routes again only the nets
whose pins changed and the nets over new or changed cells, holds every other
net's wires and patches, repairs hold to 18 ps (run record 31), and puts each
new hold cell in its loads' placement group (run record 32). Its build (run
record 33) was started on an empty build folder at commit 4d6b5d9 with no pull
in between; a later commit adds only its record, the documents' figures and
the recorded sign-off figures of the top. The tile and the top up to the
route are release 1.2's, digest for digest.

Release 1.2 gives the top a clock trunk drawn from the floorplan in place of
the tree builder's tree, and an ECO that keeps the clock wires, so that its
hold margin falls from 30 to 16 ps. Its build (run record 30) was started on
an empty build folder at commit 1fe9180, which changes only documents after
0bec8b2, with no pull in between. The tile is release 1.1's, digest for
digest.

Release 1.1 changes the tile's routed Vt swap margin (20 to 40 ps, 262 cells
to SLVT), which closes the coupling bound, and the tile's timing views, whose
checks and clock-to-output delays follow the slews that the top gives. Its
build (run 22) was made in a clone that was pulled forward three times, each
time before any stage whose inputs the new commits changed. Release 1.0's
coupling bound missed by 0.2 ps and its tile views were kinder than flat
timing at some pins.

RTL freeze is declared at commit 016d6dd. The tile's RTL is unchanged since
commit 69649d7 (commit 820cc10 rewrites one line of the tap recoder without
changing its logic). From here on an RTL change needs a reason from a report,
a review or a failing test.

## Targets and results

The figures are release 1.4.1's (run record 39, commit 3249782, on a build of
release 1.4's layout), but where a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tiles' clock pins (trunk) | within 10 ps of each other at SS | 302.9 to 307.8 ps, spread 5.0 ps | run record 39 |
| Insertion at the tiles' pins (trunk) | at most 350 ps at SS | 307.8 ps (release 1.1's tree: 513.4 ps) | run record 39 |
| Port registers (trunk) | within 20 ps of their mean at every corner | -12.0 to +14.7 ps at SS, -10.3 to +11.5 at TT, -9.4 to +10.4 at FF, by `report_top.tcl` | run record 39 |
| ECO's delay cells and hold buffers | at most half of run 22's 2,830 and about 600 | 53 delay cells and no hold buffer (release 1.3: 1,164 and 6, at a routed hold margin of 18 ps) | run record 39 |
| Delay cells in the final top | (run 22: 5,647) | 2,067 (HB1 to HB4, by `power_groups.py`), 0.50 mW against 1.21 | run record 39 |
| Top's cell area and power | below run 22's 3,133.5 um2 and 136.4 mW | 2,822 um2 and 134.44 mW (sign-off) | run record 39 |
| Core clock at SS, setup | 903 ps, 27 ps uncertainty, 5% OCV | tile +40.6 ps, top +72.9 ps at sign-off | run record 39 |
| Hold at SS and FF | 8 ps uncertainty | tile +13.3 ps, top +9.7 ps at sign-off (FF) | run record 39 |
| Port skew | port registers within 5% of the period (45.2 ps) of the mean | tile 8.3 ps, top 14.3 ps | run record 39 |
| Throughput | 24 symbols per cycle, no stall | 24.0 (`workload` run) | bench in sign-off |
| Pass-through bus | exactly two cycles, data unchanged | checked in every cycle of every run | bench |
| SLVT share | at most 32% of cells | tile 2.5%, top 0.0% | run record 39 |
| Tile utilization | 52% | 53.9% routed | run record 39 |
| Tile die | at most 4,830 um2, about 1:1.5 | 56.43 x 83.70 um (4,723 um2), 1:1.48 | run record 39 |
| Top die | at most 84,700 um2, about 2.5:1 | 463.70 x 180.36 um (83,633 um2), 2.57:1 | run record 39 |
| Channels and spine | at most 12 um | channels 10.03 um, spine 11.88 um | run 07 (floorplan unchanged) |
| Clock slew | 60 ps at TT | tile 16.6 ps, top 36.8 ps | run record 39 |
| Routing | no overflow, no violation | both levels 0 overflow and 0 router violations; DRC and LVS pass at both levels | run record 39 |
| Static drop | 3% (1% tile, 2% top) | tile 0.148%, top 1.346% (worst rail) | run record 39 |
| Power | reported | tile 9.34 mW, top 134.44 mW with every tile | run record 39 |
| Tile size | 25,000 cells planned | 18,785 cells routed; the plan is corrected, nothing added | runs 01, 22 |
| Top size | 17,000 cells planned | 19,228 cells placed | run record 29 |
| Mutants, coverage | 26 of 30 and 14 of 20 caught; 90% lines and branches | 30 of 30 and 20 of 20; 99.3% lines, 99.0% branches | Rems-TRIG verification |

## Tools

The project needs the machine's `signoff` command, which is its sign-off and
which it never wraps or copies, OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`) and Python 3.

## Test command

    make ci

This runs `signoff run --only lock,design,bench,coverage,mutants` on the top
and on release 1.5's patched copy of its RTL and bench (`make eco-src`),
the tile flow through global placement with its constraint, macro and supply
checks, the project's floorplan and scan check on the placed tile together with
a deliberately bad copy that it must reject, `signoff run --early` on the placed
tile and on the top's netlist, the four-state simulation and the tile's scan
shift. `.ci/run` calls it with `-j 2`, so that two of these run at a time.

## Build

| Target | Result |
|---|---|
| `make tile-place`, `tile-cts`, `tile-global-route`, `tile-route`, `tile-final`, `tile-gds` | tile stages, each saving `build/rems_tile/STAGE.odb` |
| `make views` | the routed tile's LEF and its SS and FF Liberty, each corner in a session of its own, with input checks as tables over the clock and data slews (OCV included) and clock-to-output delays over the clock slew and load |
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each, every own check and the final reports of both levels (the top's at SS, TT and FF), with a verdict for each step |
| `make tile-taps` | synthesis at 4, 5 and 6 taps |
| `make top-place`, `top-cts`, `top-global-route`, `top-route`, `top-eco`, `top-vt-swap`, `top-final`, `top-gds` | top stages on the routed tile's views, each saving `build/rems_trig/STAGE.odb` |
| `make top-place TOP_TILE_VIEWS=placed` | top stages on the placed tile's views |
| `make checks`, `flat-timing`, `design-figures`, `coupling-bound` | own checks: four-state simulation, scan shift at both levels, flat timing, SLVT share, utilization, skew and insertion delay, and the top's M6 coupling added to the tile's timing |
| `make strobe-report` | the worst setup at SS and hold at FF of the registered strobes, the LMS's copies of `CTRL` fields and the reset registers, in `build/rems_trig/STAGE_strobes.rpt` (`make strobe-report-fault` shows it failing on a missing register and a group without a path) |
| `$PYTHON_EXE flow/scripts/power_groups.py build/signoff/rems_trig/power/instances.tsv build/rems_trig/final.def` | the sign-off's power of the top by group: clock network, delay cells, tiles, the rest |
| `$PYTHON_EXE flow/scripts/picture_clock.py build/rems_trig/final.def PNG 1000 build/rems_tile/views/rems_tile.lef` | a picture of the routed top's clock nets |
| `make eco-patch-fault` | the ECO's patch check fed a copy of the route's DEF without its patch rectangles, which it must reject |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, checked (`make handoff-fault` shows the check failing on bad views) |
| `make -f tb/bench.mk bench-taps` | the bench at 4 and 5 taps |
| `make eco-src`, `eco-synth`, `eco-plan`, `eco-final`, `eco-gds`, `eco-report` | release 1.5's holdoff ECO: patched copy, its synthesis, the cone plan, the ECO on release 1.4's final top (`build/rems_trig_eco/`), its GDS and final report |
| `make eco-four-state`, `eco-scan-shift-top`, `eco-floorplan-final`, `eco-flat-timing`, `eco-coupling-bound`, `eco-design-figures`, `eco-handoff` | the own checks and hand-off views of the ECO top (`make handoff` writes the views too, in `build/handoff/rems_trig_1_5/`) |
| `$PYTHON_EXE flow/scripts/picture_eco.py START_DEF ECO_DEF PNG 1600 build/rems_tile/views/rems_tile.lef` | a picture of the cells that the ECO added and removed |

Every OpenROAD session of the Makefiles runs through
`flow/scripts/openroad_session.sh`, which gives it one context wherever and
by whichever target it runs: OpenMP's thread count set to `THREADS`, an
environment of only the variables that the Tcl scripts read with a fixed
`PATH`, locale and time zone, address randomization off and empty input.
Run record 41's builds are at make's defaults (`THREADS=4`, `ROUTE_THREADS=8`); earlier records are at 8 and 8.
A stage reruns when the content of its inputs changes. `build/` is a local
folder and is never committed.

## Open items

No sign-off item of release 1.4.1 is open. `signoff/pending` holds one row,
for release 1.5. These are open:

- Release 1.5 (the holdoff ECO) is not signed off. Its goal on added cells is
  missed: 675 cells against at most 580 (run record 40). The goal was set
  from the cone plan (523 cells) before the ECO was built, with a tenth more
  for the repair; the design repair adds 146 repeaters in 36 new nets that
  cross the die from the register bank in the west zone to the trigger in
  the east, the copied `HOLDOFF` bus among them, and 6 hold buffers. The
  goal stands as set and the miss is in `signoff/pending`.
- The ECO top differed from one clean build of 45880d0 and 17ec192 to the
  next (setup +13.5, +45.0 and +51.6 ps at SS from the same inputs), so
  `make signoff` failed its record check elsewhere. The flow now runs every
  OpenROAD session in a fixed context (fded8ef); the tile and the top built
  so are release 1.4.1's, digest for digest (run record 41). The ECO top has
  not yet been built by `make signoff` in that context, signed off or
  recorded: `runs/signoff.csv` and the hand-off views `rems_trig_1_5` hold
  run record 40's build, and no second machine has built it.
- The ECO's detailed route takes 40 to 45 minutes at 8 threads for about
  3,500 nets (run record 38), as release 1.4's does for 740: the router works
  through the whole die. No option of this OpenROAD's `detailed_route` limits
  it to a region (its help lists none), and its maintainers write that it has
  no traditional ECO router (The-OpenROAD-Project/OpenROAD issue 6773).
- The count's wrap at 2^48 during a holdoff (design review R4-15) is argued,
  not reached by a bench run.

- The ECO's detailed route takes as long for 740 nets as release 1.3's did
  for 4,214 and release 1.2's for every signal net (1,503 s, 1,368 s and
  1,357 s at 8 threads; run records 36, 33 and 30), because the router's
  first two passes work through the whole die whatever the number of nets to
  route (9 min 27 s and 9 min 16 s, 66 and 68 CPU minutes, in run record 36).
- The ECO's route took 20.1 ps of hold at FF at the output `sym_data[23]`,
  more than the routed hold margin of 10 ps; that endpoint had 84.5 ps
  before the route and kept 64.4 ps (run record 36). From the endpoints that
  the margin guards the route took at most 1.7 ps (those that the repair left
  within 2 ps of it) and 2.4 ps (within 12 ps), and every endpoint kept
  +9.7 ps. The loss is measured on each build, not bounded: a build whose
  route takes more near the margin shows it in the ECO's log and in the
  top's hold at sign-off.
- The coupling between the top's M6 and the tile's M5 is bounded, not
  extracted. The bound adds every crossing to the tile's late paths at a
  Miller factor of 2 and passes (setup inside the tile +21.3 ps at SS, run
  record 36). It leaves out M7 through gaps in M6 and the top's own M6 nets
  (Rems-TRIG verification, section Coupling over the tiles).
- The tile's views are within 1.5 ps of flat timing where they bind, but
  still kinder by that much on the two paths compared (setup at SS into
  tile 2, hold at FF out of tile 6, on run 20's top; run record 22). On
  release 1.4's databases the top's worst setup path, from
  `u_core_regs/level2[11]` into tile 6, has +72.9 ps through the view at
  sign-off and +71.7 ps flat to the tile's register `level_q[35]` (run
  record 36, `make flat-timing`). The other
  check of each corner reads the tile through arcs of the other kind: hold at
  SS and setup at TT and FF are kinder by the spread between the tile's late
  and early paths (16.2 ps on the path compared). Flat timing times both
  checks at SS and FF and passes. The top's hand-off view is written the same
  way. On four port paths of run 22's databases it gives flat timing's setup
  at SS and hold at FF within 0.2 ps at the table's slews, and up to 2.2 ps
  kinder between them.

## Documents

Rems-TRIG specification, Rems-TRIG interface (ports and registers), Rems-TRIG
verification, Rems-TRIG integration notes and Rems-TRIG design review are in
`doc/`; Rems-TRIG runs (the run table and the records) is in `runs/`.
