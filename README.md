# waal-vlsu

Version 1.2

The chained vector load-store unit of a vector core, on ASAP7 at 900 MHz.
It sits between one L2 slice and the core's eight arithmetic lanes and moves
unit-stride and strided streams of 8- to 64-bit elements, one 64-byte line
per cycle in each direction. The top level `vlsu` holds the AHB-Lite
registers, the address generator for four streams, the range-tag table and
the group wakeup. Eight copies of the hardened lane partition `vlsu_lane`
hold the element select, the load and store buffers and the scoreboard
slices (32 SRAM macros in all).

![Routed top level after the kit-update ECO](runs/pictures/vlsu_eco.png)

The block is handed over as two designs, the frozen design and its
kit-update ECO, and the chip integrates the ECO. The figures of 1.2 come
from run R6, `make signoff` from a clean checkout of commit b69d015 with
an empty build folder, in which every one of its 35 steps passed. All
four of its sign-off runs gave SIGNOFF PASS in whole runs with `--record`
(lane S11, top S15, lane ER10, top ER8), and
the ECO levels then passed their release runs on the same build (lane
ER11, top ER9), which compare every figure with the recorded rows. The own checks passed on
both designs: no banned cell, outlines, pins and macro placements as
frozen, scan shift through every chain, the four-state reset check, flat
timing, size and the SLVT share. `make handoff` wrote both designs with
one manifest (see [doc/integration.rst](doc/integration.rst)).

Release 1.2 mends seven faults at the ports in the top's RTL (design
plan, RTL freeze): a stride of -64, the command crossing under either
reset, `BUSY` in a core reset, plain writes to `CONTROL` and
`UNIT_STATUS`, stores fed through the lanes that deadlocked (CODE 6 now
covers them), and CODE 6 near the ends of the address space. The
testbench has a test for each, and [doc/interface.rst](doc/interface.rst)
states the repaired behaviour. The lane is that of 1.1, and its layout is
the same byte for byte. The top is laid out again. Its routed repair
stage now trims each lane's clock on extracted wires, because the tree's
alignment on placement estimates left the lanes 43 ps apart and the
repaired top missed setup at SS by 3.4 ps (run record "Top layout of the
repaired RTL"). The frozen top keeps +16.8 ps of setup at SS, 3.2 ps short
of the 20 ps that 1.1 aimed at, and the ECO top +11.6 ps against its aim
of 10. The outline, pins and port budgets are those of 1.1.

Release 1.1 is commit 5e0118e and release 1.0 is commit da584af. To
rebuild either, clone its commit and run `make signoff` with an empty
build folder, as runs R5 and R3 did in 2 h 6 min and 2 h 9 min. Their
figures are in the runs/signoff.csv of those commits and, for 1.1, in the
tables below.

## Targets and results

The 1.2 figures come from run R6, `make signoff` from a clean checkout of
commit b69d015: the frozen design's from the whole runs lane S11 and top
S15, the ECO's from lane ER10 and top ER8, and flat timing from the
netlists and extraction of those runs. The 1.1 figures come from run R5
at commit 5e0118e (lane S10, top S14, lane ER9, top ER7). Slacks are in
ps.

Frozen design:

| Target | Limit | 1.1 (lane S10, top S14) | 1.2 (lane S11, top S15) |
|---|---|---|---|
| Setup at SS with 5% OCV, `clk` 1.111 ns, `func` | slack 0 or more; aim 20 | lane +32.3; top +21.2 (`chn_ld_ready[0]` into `u_lane0`) | lane +32.3; top +16.8 (`chn_ld_ready[24]` into `u_lane6`) |
| Setup at TT and FF, `func` | slack 0 or more | lane +121.1, +153.7; top +210.1, +298.2 | lane +121.1, +153.7; top +224.1, +325.6 |
| Setup at SS, TT and FF, `shift` | slack 0 or more | lane +44.0, +110.1, +146.4; top +272.3, +477.1, +592.7 | lane +44.0, +110.1, +146.4; top +205.6, +426.3, +549.0 |
| Hold at SS, TT and FF, both modes | slack 0 or more | lane +44.8, +27.7, +11.7; top +35.8, +20.9, +7.3 | lane +44.8, +27.7, +11.7; top +35.5, +20.1, +5.6 |
| Flat timing of the top with its lanes, SS setup, registers and ports | slack 0 or more; aim 20 | +28.4 and +27.6 | +32.4 and +31.7 |
| Flat timing, FF hold, registers and ports; SS `shift` | slack 0 or more | +9.2 and +8.1; +274.7 | +10.0 and +6.7; +207.5 |
| Static IR drop, lane + top at the lane's supply node | lane 0.6%, top 2.4%, 3% per rail | VDD 0.55 + 1.82 = 2.37%; VSS 0.55 + 1.95 = 2.50% | VDD 0.55 + 1.82 = 2.37%; VSS 0.55 + 1.95 = 2.50% |
| SLVT share of cells | at most 25% | lane 2.0%, top 22.0% | lane 2.0%, top 17.9% |
| Size, placed instances of 8 lanes and the top | plan 256,000 within 10% | 8 x 21,992 + 82,773 = 258,709 (+1.1%) | 8 x 21,992 + 84,139 = 260,075 (+1.6%) |
| Power at TT, `func` workload, with the lanes | recorded | 291.3 mW | 291.7 mW |
| DRC and LVS | no class beyond a stock block's | pass; 178,953 markers in the 17 rules that stock blocks also break | pass; 198,149 such markers |

ECO design:

| Target | Limit | 1.1 (lane ER9, top ER7) | 1.2 (lane ER10, top ER8) |
|---|---|---|---|
| Setup at SS, `func` | slack 0 or more; aim 10 | lane +30.4; top +14.3 (`wk_ld_rel_slot[1]` into `u_lane0`) | lane +30.4; top +11.6 (`chn_ld_ready[27]` into `u_lane6`) |
| Setup at TT and FF, `func` | slack 0 or more | lane +120.5, +153.3; top +209.2, +298.6 | lane +120.5, +153.3; top +221.0, +323.7 |
| Setup at SS, TT and FF, `shift` | slack 0 or more | lane +43.1, +109.4, +145.9; top +265.3, +471.5, +588.1 | lane +43.1, +109.4, +145.9; top +199.4, +421.6, +545.1 |
| Hold at SS, TT and FF, both modes | slack 0 or more | lane +45.3, +31.2, +18.4; top +35.8, +20.8, +9.6 | lane +45.3, +31.2, +18.4; top +36.0, +21.1, +8.2 |
| Flat timing, SS setup, registers and ports; FF hold | slack 0 or more; aim 10 for setup | +21.5 and +29.1; +9.6 and +12.5 | +34.7 and +27.3; +10.2 and +8.3 |
| Static IR drop | as above | VDD 0.55 + 1.83 = 2.38%; VSS 0.55 + 1.96 = 2.51% | VDD 0.55 + 1.83 = 2.38%; VSS 0.55 + 1.95 = 2.51% |
| SLVT share of cells | at most 25% | lane 2.0%, top 22.2% | lane 2.0%, top 18.1% |
| Size | as above | 8 x 22,106 + 82,805 = 259,653 (+1.4%) | 8 x 22,106 + 84,157 = 261,005 (+2.0%) |
| Power at TT, `func` workload | recorded | 293.7 mW | 294.0 mW |
| Banned cells of the kit update | none | none at either level | none at either level |
| Outline, pins and macro placements as frozen | identical | identical at both levels (lane 1,370 pins and 4 SRAMs, top 2,628 pins and 8 lanes) | identical at both levels |
| Cells added, removed, resized, moved | recorded | lane 114, 0, 30, 0; top 34, 2, 166, 0 | lane 114, 0, 30, 0; top 25, 7, 174, 0 |

Both releases and both designs:

| Target | Limit | Result | Runs |
|---|---|---|---|
| Read and write port line rates, line-aligned unit stride, 8 to 64 bits | 100% | 100% and 100% | testbench `workload`, every top run |
| Load latency, last line to first chained word | at most 11 cycles | 8 cycles | same |
| Release latency, complete in all lanes to release | at most 2 cycles | 1 cycle | same |
| Scan shift through every chain | every chain | lane 6 chains, top 70 chains, no mismatch | `make scan-lane`, `scan-top`, `eco-scan-lane`, `eco-scan-top` in R5 and R6 |
| Control outputs after reset, four-state | none unknown | none unknown (RTL and ECO netlists) | `make xcheck`, `make eco-xcheck` |
| Die area | lane 8,820 to 9,000 um², top at most 147,400 um² | lane 94.284 x 94.5 = 8,910 um²; top 851.04 x 171.45 = 145,911 um², the same outlines and pins in 1.0, 1.1 and 1.2 | every run |
| Channels between lanes, outline | at most 12 um, about 5:1 | 10.26 um; 4.96:1 | top T19 |
| Coverage of lines and branches | 90% | top 99.7% and 99.6%, lane 99.6% and 99.4% | every whole run |
| Mutants caught, all and control | the sign-off command's limits | top 100% and 95.0% (30 of 30, 19 of 20); lane 86.7% and 90.0% (26 of 30, 18 of 20) | every whole run |

The static IR drop adds the lane's own drop at its M6 pins to the top's
drop at the worst lane's supply node, against the 3% of the
specification. In 1.2 the top's worst VDD node is at `u_lane6` (12.8 mV
frozen, 12.8 mV ECO) and its worst VSS node at `u_lane7` (13.6 and 13.7 mV);
the lanes' own drop is 3.85 mV on VDD and 3.88 mV on VSS in both designs.

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit.
The records of 1.2 are the layout of the repaired RTL
(runs/2026-12-23-repaired-rtl-layout.rst) and its release run
(runs/2026-12-23-release-R6.rst). Those of 1.1 are
runs/2026-12-23-timing-correlation.rst, runs/2026-12-23-chaining-hold.rst,
runs/2026-12-23-paths-under-20.rst, runs/2026-12-23-release-R4.rst and
runs/2026-12-23-release-R5.rst, and those of 1.0 the closure of the frozen
top (runs/2026-12-21-top-closure.rst), its ECO
(runs/2026-12-21-kit-eco.rst) and its release runs
(runs/2026-12-22-release.rst, runs/2026-12-22-release-R3.rst). No ECO
script or metal change of an earlier release is left out of 1.2, since
the kit-update ECO is the only one and runs on the new frozen design.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | Design plan and specification: units, pipeline, ordering, floorplan, clocking, budgets, size, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | Interface specification: ports, registers, ordering, reset, rates |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | What you need to connect the unit, and which views are built |
| [runs/runs.rst](runs/runs.rst) | Table of the layout runs and the records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and calls |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top (`rtl/top`), the lane (`rtl/lane`), SRAM wrappers (`rtl/mem`) and clock gate, synchronizer and reset wrappers (`rtl/lib`) |
| `tb/` | Self-checking top-level testbench, the reset X check, the scan shift benches (`tb/scan`), and models of the SRAM macros and the clock-gate cell (`tb/models`) |
| `model/` | Python reference model and the two Murphi ordering models |
| `tests/` | Unit tests of the reference model; `tests/cases` holds their inputs |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Floorplan, power grid, placement, clock tree, routing, repair and view scripts per level, and the project's own layout checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations of both levels, with the locked limits and the open items (`signoff/pending`) |
| `runs/` | Run table, run records, layout pictures, sign-off figures and report excerpts |

## Needed tools

The sign-off command `signoff` is the project's sign-off and must be
installed; only its SIGNOFF PASS counts as signed off. The flow also needs
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `make model`
needs the Debian package `rumur`.

## Test command

    make ci

This is what `.ci/run` runs at every landing: the reference model's unit
tests, the sign-off command's lock, design, testbench, coverage and mutant
checks at both levels, every testbench run again in the four-state
simulator, a four-state check that no control output is unknown after
reset, the lane flow through its views with its own checks and an
equivalence proof of its placed netlist, and the sign-off command's early
checks at both levels. It took 13 minutes on 15 cores in the last
clean-clone run. Results go to `build/`.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command whole at each level, and then the project's own checks:
the scan shift through every chain of both levels (`scan-lane`,
`scan-top`), the four-state reset check (`xcheck`), the flat timing of the
top with its lanes (`flat-timing`), the SLVT share of both levels
(`vt-share`) and the routed size (`size-check`), each also on a damaged
input that it must refuse. It also writes the routed top's abstract and
its timing model at each corner for the chip (`top-views`; see the
integration notes). After the frozen design it builds the kit-update ECO
of both levels (`make kit-update`, `make lane-eco`, `make top-eco`), runs
the sign-off command on each ECO level with `--release`, the ECO's own
checks (no banned cell in either netlist, outlines, pins and macro
placements as frozen, and the checks above on the ECO netlists), and
writes the hand-off of both designs (`make handoff`). The frozen levels' whole runs
use `--record` and rewrite runs/signoff.csv. The ECO's release runs
compare their figures with the rows committed there, so commit the file
after a change that moves them (for example with `make lane-eco-signoff
SIGNOFF_FLAGS=--record`) before you run `make signoff` again.

The whole runs go one at a time (lane, top, ECO lane, ECO top), with
seven cores each, while the builds and the checks that need no sign-off
run go on beside them. A step runs even when an earlier one failed,
unless it needs that one, and build/signoff-all/steps.txt lists each step
with its exit code and minutes; `make signoff-tally` judges that list
again. It runs outside CI. In R6 on 15 cores it took 1 h 35 min: the
layout of both levels 6 minutes, the ECO layouts 3, the whole runs 7
minutes (lane S11), 35 minutes (top S15), 7 minutes (lane ER10) and
46 minutes (top ER8), with `ECO_WHOLE_FLAGS=--record`. R5 at commit
5e0118e took 2 h 6 min, R3 at commit da584af 2 h 9 min, and R1 at commit
7a97686 4 h 19 min
on the 15 cores of an earlier machine. Most of a top run goes to the
constraint audits at SS, which search from each of the top's 2,626 ports
twice, and to DRC. Other targets: `make model` (ordering models),
`make lane-finish`, `make top-finish` (layout of each level to GDS),
`make top-views`, `make pictures`, `make eco-pictures`, `make help`. The layout steps repeat exactly: built again from the top's
synthesis in a separate folder, with the same lane, the top's routed
database, DEF and SPEF of run T17 came out byte for byte the same, in 18
minutes.

## Open items

`signoff/pending` is empty: no row of any kind is open. These items are
open in the project's own view:

- The frozen top keeps +16.8 ps of setup at SS, short of the 20 ps aim,
  on `chn_ld_ready` into `u_lane6`, and +5.6 ps of hold at FF on
  `chn_st_data` into `u_lane7`. Each lane's window of setup and hold on
  its chaining inputs was 28 to 42 ps wide on the repaired top before the
  trim (T25), against 37 to 57 ps in 1.1, and the trim of a lane's clock
  moves in steps of about 11 ps of setup. Widening the windows needs a shallower tree for the
  top's own registers, which has not been tried.
- The top holds 10,597 hold buffers (6,309 in 1.1), most of them on the
  chaining outputs. They come from the route stage's hold repair on global
  routes, which counts the port budgets from the reference register picked
  before routing. The routed repair stage takes out only those that paths
  under 40 ps of setup can spare.
- CODE 6 refuses a store whose base lies ahead of an older overlapping
  store's next unwritten group even when the two are fed independently
  and could not deadlock, because the unit cannot tell how the lanes feed
  them.
- The router's extraction gives about 12% more wire capacitance than the
  extraction that sign-off runs with the same rules, and none of its
  settings changes that. The router therefore reads setup at SS up to
  31 ps worse than sign-off and hold at FF at the lane pins up to 7.2 ps
  better. The flow's repair margins allow for this (design plan, Budgets,
  Repair margins), so the flow over-repairs some register paths.
- The top's route stage keeps the port budgets' reference register that
  was picked on the database without parasitics. Picked again on the
  global routes, it moved the repair enough that the incremental route
  overflowed (trial T22a). The routed repair stage picks it again on
  extracted wires, so the final repair is not affected.
- The repair on the global routes leaves up to about a hundred gcell edges
  in the strip's lower rows one to three tracks over the adjusted
  capacity, and the route stage passes up to 150 such edges to detailed
  routing, which cleared them in every run so far. The strip is full
  there (121% of what detailed routing can take in places at the first
  global route), so a change to the top's logic or lanes can push it over.
- The lane pads only those endpoints of its chaining inputs whose setup
  lies 20 ps above the input's worst, and leaves the rest to the router's
  hold repair, which pads the port's net. The lane's setup arcs at SS
  therefore rose by 7.5 ps on `chn_ld_ready` and 25.6 ps on
  `chn_st_stream` against 1.0, for about 20 ps less hold.
- Mutants. Mutant 108 of the top's control draw cannot change any
  behaviour, as the plan's verification section explains. In the lane's
  draw, mutants 8, 12, 28 and 91 cannot change any behaviour either, by
  the arguments in the same section, and mutants 4 (a record written to
  the record SRAM a second time with the same contents) and 108 (finished
  store slots reported in another order) survive. Both show only inside
  the lane, and the sign-off command refuses a testbench that reaches
  inside the design. A check bound into the lanes, tried outside the
  testbench, caught mutant 4 and not 108 (see the plan).
- No testbench run measures how long the command crossing stays busy
  (interface specification, AHB-Lite slave). Those bounds follow from the
  crossing's handshake and the stream table's command sequence in the RTL.
  The judged store starts of `backpressure` wait for an answer for 46
  `clk` plus 12 `hclk` cycles. That covers the longest refusal at the
  bench's 900 and 400 MHz, but not at every clock ratio that the
  integration notes allow.
- The parasitics of the three corners in the hand-off are one extraction,
  since the kit has one set of extraction rules for every corner.

The SRAM views are typical-only abstracts, so figures that rest on them
(timing through the SRAMs, power and IR drop inside the lanes) are
estimates.
