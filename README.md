# waal-vlsu

Version 1.0

The chained vector load-store unit of a vector core, on ASAP7 at 900 MHz.
It sits between one L2 slice and the core's eight arithmetic lanes and moves
unit-stride and strided streams of 8- to 64-bit elements, one 64-byte line
per cycle in each direction. The top level `vlsu` holds the AHB-Lite
registers, the address generator for four streams, the range-tag table and
the group wakeup. Eight copies of the hardened lane partition `vlsu_lane`
hold the element select, the load and store buffers and the scoreboard
slices (32 SRAM macros in all).

![Routed top level after the kit-update ECO](runs/pictures/vlsu_eco.png)

The block is handed over as the kit-update ECO of the frozen design.
`make signoff` ran once as one command from a clean checkout of commit
da584af (run R3). It built both frozen levels and the ECO of both from an
empty build folder, all 35 of its steps passed, and it ended with
`signoff: every step passed (35 of 35)`. The frozen levels gave SIGNOFF
PASS in their whole runs (lane S8, top S12), both ECO levels gave SIGNOFF
PASS in release runs (lane ER6, top ER4), and the project's own checks
passed on both designs. These cover no banned cell, outlines, pins and
macro placements as frozen, scan shift through every chain, the
four-state reset check, flat timing, the SLVT share and the routed size.
`make handoff` wrote the hand-off views from the signed-off ECO (see
[doc/integration.rst](doc/integration.rst)). The sign-off command thus
signs off both levels of release 1.0 at commit da584af.

The frozen top passes setup at SS by +0.6 ps, short of the 20 ps that it
was meant to leave for the kit update, and the ECO top passes by +6.4 ps.
The specification's limit is met, and the margin stands under Open items.

The RTL was frozen at commit 09fc1ad; one change since, to the stream
cursors' next-run logic (commit e0235b8), is described under RTL freeze in
doc/plan.rst.

## Targets and results

The figures come from run R3, `make signoff` from a clean checkout of
commit da584af: the frozen design's from the whole runs lane S8 and top
S12 (with `--record`), the ECO's from the release runs lane ER6 and top
ER4, and flat timing from the netlists and extraction of those runs. R3
gave the same figures as run R1 at commit 7a97686 (lane S6, top S10, lane
ER3, top ER2): `--record` left runs/signoff.csv unchanged, and the flat
timing tables differ only in the commit that they name. R1 had rebuilt
the layouts of the earlier runs (lane S5, top T21, lane E1, top E3) byte
for byte in DEF, netlists and SPEF (runs/2026-12-22-release.rst).

| Target | Limit | Frozen design | ECO design | Runs |
|---|---|---|---|---|
| Read and write port line rates, line-aligned unit stride, 8 to 64 bits | 100% | 100% and 100% | 100% and 100% | testbench `workload`; top S12, top ER4 |
| Load latency, last line to first chained word | at most 11 cycles | 8 cycles | 8 cycles | same |
| Release latency, complete in all lanes to release | at most 2 cycles | 1 cycle | 1 cycle | same |
| Setup at SS with 5% OCV, `clk` 1.111 ns, `func` | slack 0 or more | lane +31.2 ps; top +0.6 ps (`chn_ld_ready[29]` into `u_lane7`) | lane +30.4 ps; top +6.4 ps (`chn_ld_ready[30]` into `u_lane7`) | lane S8, top S12; lane ER6, top ER4 |
| Setup at SS, `shift` | slack 0 or more | lane +41.7 ps; top +317.5 ps | lane +41.0 ps; top +310.9 ps | same |
| Setup at TT and FF, `func` | slack 0 or more | lane +120.3 and +153.7 ps; top +209.1 and +298.8 ps | lane +119.9 and +153.3 ps; top +207.2 and +297.4 ps | same |
| Setup at TT and FF, `shift` | slack 0 or more | lane +109.1 and +145.9 ps; top +496.5 and +599.1 ps | lane +108.7 and +145.6 ps; top +491.1 and +594.5 ps | same |
| Hold at SS, TT and FF, both modes | slack 0 or more | lane +45.0, +26.2, +15.4 ps; top +38.9, +21.2, +3.7 ps | lane +47.7, +29.4, +15.4 ps; top +39.1, +21.7, +3.3 ps | same |
| Flat timing of the top with its lanes, on the sign-off runs' netlists and extraction | slack 0 or more, registers and ports | SS setup +6.7 ps between registers, +11.8 ps at ports; FF hold +5.5 and +4.0 ps | SS setup +13.3 and +17.9 ps; FF hold +5.8 and +3.4 ps | `make flat-timing` on S12, `make eco-flat-timing` on ER4 (runs/flat-timing.csv, runs/flat-timing-eco.csv) |
| Static IR drop, supplies at the top's M9 pins | lane 0.6%, top 2.4%, 3% in all per rail | VDD 0.55% + 1.82% = 2.37%; VSS 0.55% + 1.94% = 2.49% | VDD 0.55% + 1.83% = 2.38%; VSS 0.55% + 1.95% = 2.50% | lane S8, top S12; lane ER6, top ER4 (table below) |
| DRC and LVS | no class beyond a stock block's | pass; the top's 184,015 markers lie in the 17 rules that stock blocks also break | pass; 184,653 such markers | same; LVS traces the GDS to the cells' pins, since ASAP7 has no LVS deck |
| Banned cells of the kit update | none | none at either level | none at either level | `make banned-check` and `banned-check-fault` |
| Outline, pins and macro placements as frozen | identical | | identical at both levels (lane 1,370 pins and 4 SRAMs, top 2,628 pins and 8 lanes) | `make frozen-check` and `frozen-check-fault`, the frozen check of lane ER6 and top ER4 |
| Scan shift through every chain | every chain | lane 6 chains, top 70 chains, no mismatch | the same, no mismatch | `make scan-lane`, `scan-top`, `eco-scan-lane` and `eco-scan-top` in R3 |
| Control outputs after reset, four-state | none unknown | none unknown (RTL) | none unknown (ECO netlists) | `make xcheck`, `make eco-xcheck` |
| Lane starting utilization | 54% | 53.9% | unchanged | lane placement, commit ab0d25a |
| Die area | lane 8,820 to 9,000 um², top at most 147,400 um² | lane 94.284 x 94.5 = 8,910 um²; top 851.04 x 171.45 = 145,911 um² | unchanged | lane S8, top S12; lane ER6, top ER4 |
| Channels between lanes, outline | at most 12 um, about 5:1 | 10.26 um; 4.96:1 | unchanged | top T19 |
| SLVT share of cells | at most 25% | lane 3.3%, top 18.6% | lane 3.3%, top 18.9% | `make vt-share` and `make eco-vt-share` in R3 |
| Size, placed instances of 8 lanes and the top | estimate about 210,000; plan 256,000 within 10% | 8 x 21,861 + 81,185 = 256,073 (+0.03% from the plan) | 8 x 21,943 + 81,212 = 256,756 (+0.3%) | `make size-check` on S8 and S12, `make eco-size-check` on ER6 and ER4 |
| Coverage of lines and branches | 90% | top 99.4% and 99.4%, lane 99.6% and 99.4% | the same RTL and testbench | top S12, lane S8, and CI |
| Mutants caught, all and control | the sign-off command's limits | top 100% and 95.0% (30 of 30, 19 of 20); lane 86.7% and 90.0% (26 of 30, 18 of 20) | the same RTL and testbench, the same scores | top S12, lane S8; top ER4, lane ER6 |
| Power at TT, `func` workload | recorded | top 291.6 mW with the lanes | 293.9 mW | top S12, top ER4 |

Static IR drop per rail, the lane's own drop and the top's drop at the
lane's supply node, where each adds to the other, against the 3% of the
specification:

| Rail | Design | Lane, at its M6 pins | Top, at the worst lane's supply node | Sum |
|---|---|---|---|---|
| VDD | frozen | 0.55% (3.85 mV) | 1.82% (12.7 mV, `u_lane6`) | 2.37% |
| VSS | frozen | 0.55% (3.88 mV) | 1.94% (13.6 mV, `u_lane7`) | 2.49% |
| VDD | ECO | 0.55% (3.85 mV) | 1.83% (12.8 mV, `u_lane6`) | 2.38% |
| VSS | ECO | 0.55% (3.88 mV) | 1.95% (13.7 mV, `u_lane7`) | 2.50% |

The kit-update ECO added 82 cells and resized 27 in the lane, and in the
top added 31, removed 4 hold buffers and resized 210. Nothing was moved
(runs/2026-12-21-kit-eco.rst).

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit.
The closing runs of the frozen design are recorded in
runs/2026-12-21-top-closure.rst, those of the ECO in
runs/2026-12-21-kit-eco.rst, run R1 in runs/2026-12-22-release.rst,
and the release run R3 with its verdicts in
runs/2026-12-22-release-R3.rst.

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
checks at both levels. It took 20 minutes on 15 cores in the last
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
writes the hand-off views (`make handoff`). The frozen levels' whole runs
use `--record` and rewrite runs/signoff.csv. The ECO's release runs
compare their figures with the rows committed there, so commit the file
after a change that moves them (for example with `make lane-eco-signoff
SIGNOFF_FLAGS=--record`) before you run `make signoff` again.

The whole runs go one at a time (lane, top, ECO lane, ECO top), with
seven cores each, while the builds and the checks that need no sign-off
run go on beside them. A step runs even when an earlier one failed,
unless it needs that one, and build/signoff-all/steps.txt lists each step
with its exit code and minutes; `make signoff-tally` judges that list
again. It runs outside CI. In R3 on 15 cores it took 2 h 9 min: the
layout of both levels 12 minutes, the ECO layouts 5, the whole runs 12
minutes (lane S8), 56 minutes (top S12), 11 minutes (lane ER6) and
49 minutes (top ER4). R1 at commit 7a97686 took 4 h 19 min
on the 15 cores of an earlier machine. Most of a top run goes to the
constraint audits at SS, which search from each of the top's 2,626 ports
twice, and to DRC. Other targets: `make model` (ordering models),
`make lane-finish`, `make top-finish` (layout of each level to GDS),
`make top-views`, `make pictures`, `make eco-pictures`, `make help`. The layout steps repeat exactly: built again from the top's
synthesis in a separate folder, with the same lane, the top's routed
database, DEF and SPEF of run T17 came out byte for byte the same, in 18
minutes.

## Open items

`signoff/pending` holds one row of the project's own (`aim:setup_margin`),
for the setup margin below. The sign-off command judges no check by it:
the release runs of R3 (lane ER6, top ER4) had that row and gave SIGNOFF
PASS. These items are open:

- Setup margin at the top. The frozen top passes setup at SS by +0.6 ps
  (S9, S10, S12) and by +6.7 ps flat, short of the 20 ps that the kit update's
  higher wire capacitance was meant to start from, and the ECO top passes
  by +6.4 ps. The specification's limit (slack 0 or more) is met. The
  last paths are the chaining inputs into `u_lane7`, each a hold buffer
  and an input buffer between the port and the lane pin. The lane's view
  asks 49.4 ps of hold at FF on these pins, so the top puts the hold
  buffer in front of the lane's whole fanout, and it costs the long
  branch about 30 ps at SS, while at the four pins setup at SS and hold at
  FF add up to only 10 to 20 ps. Three changes raised the margin
  elsewhere but not here: the stream cursors' logic in the RTL (the
  cursors now have +21.1 ps), SLVT on the paths that a sign-off run listed
  with the removal of spare hold buffers in the repair stage (S7's -4.4 ps
  to +0.6 ps), and in the ECO the removal of hold buffers by sign-off's own
  hold figures (the inputs into `u_lane4`, -6.4 ps to above +6.4 ps). A
  fourth, trial X1, gave the lane an earlier hold budget on these pins so
  that its own repair delays only the short branch. That took 35 ps off
  the hold that the top must meet and put 10 ps on the lane's setup, and
  the top built on it needs its closure again, so it was stopped
  (runs/2026-12-22-chaining-hold-trial.rst). Below 20 ps there are also
  paths between registers (+6.8 ps, `u_read_path.replay_offset` from
  `input_tag`) and at the memory response inputs (+12.9 ps), so a margin
  of 20 ps needs a new frozen design and its own ECO.
- The frozen top's repair stage takes its last SLVT swaps from a list of
  endpoints that a sign-off run wrote (`flow/vlsu/setup_endpoints.txt`,
  from S7 on T19), and the ECO top takes its SLVT list from S9 and its
  list of spare hold buffers from a first ECO's sign-off run (both in
  `eco/`). A layout change before either stage needs a sign-off run first
  and new lists.
- Mutants. Mutant 108 of the top's control draw cannot change any
  behaviour, as the plan's verification section explains. In the lane's
  draw, mutants 8, 12, 28 and 91 cannot change any behaviour either, by
  the arguments in the same section, and mutants 4 (a record written to
  the record SRAM a second time with the same contents) and 108 (finished
  store slots reported in another order) survive. Both show only inside
  the lane, and the sign-off command refuses a testbench that reaches
  inside the design. A check bound into the lanes, tried outside the
  testbench, caught mutant 4 and not 108 (see the plan).
- The parasitics of the three corners in the hand-off are one extraction,
  since the kit has one set of extraction rules for every corner.

The SRAM views are typical-only abstracts, so figures that rest on them
(timing through the SRAMs, power and IR drop inside the lanes) are
estimates.
