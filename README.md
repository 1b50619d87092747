# waal-vlsu

The chained vector load-store unit of a vector core, on ASAP7 at 900 MHz.
It sits between one L2 slice and the core's eight arithmetic lanes and moves
unit-stride and strided streams of 8- to 64-bit elements, one 64-byte line
per cycle in each direction. The top level `vlsu` holds the AHB-Lite
registers, the address generator for four streams, the range-tag table and
the group wakeup. Eight copies of the hardened lane partition `vlsu_lane`
hold the element select, the load and store buffers and the scoreboard
slices (32 SRAM macros in all).

![Routed top level](runs/pictures/vlsu.png)

Both levels give SIGNOFF PASS in whole runs of the sign-off command, on
layouts built from an empty build folder: the lane partition in run lane
S5 and the top level in run S9, on top layout T21. The project's own
checks pass on them: scan shift through every chain, the four-state reset
check, flat timing of the top with its lanes, the SLVT share, the routed
size against the corrected plan and the floorplan checks. The top passes
setup at SS with only +0.6 ps on its chaining inputs, short of the margin
that the kit-update ECO is meant to start from, and the ECO, the hand-off
views and the release are not done, so the block is not yet released (Open
items).

The RTL was frozen at commit 09fc1ad; one change since, to the stream
cursors' next-run logic (commit e0235b8), is described under RTL freeze in
doc/plan.rst. What is still open stands under Open items below.

## Targets and results

The figures come from commit 6a06112: lane S5 and top S9 are whole runs
of the sign-off command on both levels built from an empty build folder
(lane and top T19), with the top's repair stage run again on T19's
routed database (T21). Flat timing ran on the netlists and extraction of
S8, an earlier run on the same layout.

| Target | Limit | Result | Run |
|---|---|---|---|
| Read and write port line rates, line-aligned unit stride, 8 to 64 bits | 100% | 100% and 100% | testbench `workload`, top S9 |
| Load latency, last line to first chained word | at most 11 cycles | 8 cycles | same |
| Release latency, complete in all lanes to release | at most 2 cycles | 1 cycle | same |
| Setup at SS with 5% OCV, `clk` 1.111 ns | slack 0 or more | lane +31.2 ps; top +0.6 ps in `func` (a chaining input into `u_lane7`), +317.5 ps in `shift` | lane S5, top S9 |
| Setup at TT and FF, `func` and `shift` | slack 0 or more | lane +120.3 and +153.7 ps; top +209.1 and +298.8 ps | lane S5, top S9 |
| Hold at SS, TT and FF | slack 0 or more | lane +15.4 ps at FF; top +3.7 ps at FF (`chn_ld_ready[31]` into `u_lane7`) | lane S5, top S9 |
| Flat timing of the top with its lanes, on the sign-off runs' netlists and extraction | slack 0 or more, registers and ports | SS setup +6.7 ps between registers, +11.8 ps at ports; FF hold +5.5 ps between registers, +4.0 ps at ports | `make flat-timing` on S8, runs/flat-timing.csv |
| Static IR drop, supplies at the top's M9 pins | lane 0.6%, top 2.4%, 3% in all per rail | VDD: lane 0.55% + top 1.82% = 2.37%; VSS: lane 0.55% + top 1.94% = 2.49% (table below) | lane S5, top S9 |
| DRC and LVS | no class beyond a stock block's | both levels pass; the top's 184,015 markers (on 310 of 1,548 windows) lie in the 17 rules that stock blocks also break; LVS traces the GDS to the cells' pins, since ASAP7 has no LVS deck | lane S5, top S9 |
| Scan shift through every chain | every chain | lane 6 chains, top 70 chains, no mismatch | `make scan-lane`, `make scan-top` on T21 |
| Control outputs after reset, four-state | none unknown | none unknown | `make xcheck` on the RTL |
| Lane starting utilization | 54% | 53.9% | lane placement, commit ab0d25a |
| Die area | lane 8,820 to 9,000 um², top at most 147,400 um² | lane 94.284 x 94.5 = 8,910 um²; top 851.04 x 171.45 = 145,911 um² | lane S5, top S9 |
| Channels between lanes, outline | at most 12 um, about 5:1 | 10.26 um; 4.96:1 | top T19 |
| SLVT share of cells | at most 25% | lane 3.3%, top 18.6%, routed | lane S5, top T21 (`make vt-share`) |
| Size, placed instances of 8 lanes and the top | estimate about 210,000; plan 256,000 within 10% | 8 x 21,861 + 81,185 = 256,073, 0.03% over the plan and 21.9% over the estimate | lane S5, top S9 (`make size-check`) |
| Coverage of lines and branches | 90% | top 99.4% and 99.4%, lane 99.6% and 99.4% | top S9, lane S5, and CI |
| Mutants caught, all and control | the sign-off command's limits | top 96.7% and 95.0% (29 of 30, 19 of 20); lane 86.7% and 85.0% | top S9, lane S5 |

Static IR drop per rail, the lane's own drop and the top's drop at the
lane's supply node, where each adds to the other, against the 3% of the
specification:

| Rail | Lane, at its M6 pins | Top, at the worst lane's supply node | Sum |
|---|---|---|---|
| VDD | 0.55% (3.85 mV) | 1.82% (12.7 mV, `u_lane6`) | 2.37% |
| VSS | 0.55% (3.88 mV) | 1.94% (13.6 mV, `u_lane7`) | 2.49% |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit.
The closing runs are recorded in runs/2026-12-21-top-closure.rst.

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
the sign-off command whole on each ECO level, the ECO's own checks (no
banned cell in either netlist, outlines, pins and macro placements as
frozen, and the checks above on the ECO netlists), and writes the
hand-off views (`make handoff`). It runs outside CI. On 15 cores the
layout of both levels took 27 minutes from an empty build folder, the
lane's whole run 22 minutes and the top's 2 h 10 min (S6), most of it in
the constraint audits at SS, which search from each of the top's 2,626
ports twice. Other targets: `make model` (ordering models),
`make lane-finish`, `make top-finish` (layout of each level to GDS),
`make top-views`, `make pictures`, `make help`. The layout steps repeat exactly: built again from the top's
synthesis in a separate folder, with the same lane, the top's routed
database, DEF and SPEF of run T17 came out byte for byte the same, in 18
minutes.

## Open items

`signoff/pending` holds no row. Beyond the limits, these items are open:

- Setup margin at the top. The top passes setup at SS by +0.6 ps in its
  own runs (S8 and S9) and by +6.7 ps flat, short of the 20 ps that the
  kit update's higher wire capacitance is meant to start from. The last
  paths are the chaining inputs into lanes 7 and 4, whose budget leaves
  about 20 ps between the top's 390 ps and the lane's input path, and
  which carry hold buffers at FF. The repair stage times SS and FF in one
  session, where the port budgets' reference register lies 11.5 ps earlier
  at SS than with SS alone, as sign-off times it, so its repair reads
  these paths about 10 ps better than sign-off does. Between registers the
  worst is +6.8 ps (`u_read_path.replay_offset` from `input_tag`); the
  stream cursors have +21.1 ps and the stream table's command response
  more than +25 ps.
- The repair stage takes its last SLVT swaps from a list of endpoints
  that a sign-off run wrote (`flow/vlsu/setup_endpoints.txt`, from S7 on
  T19). T21 shares T19's routed database, so the list applies to it. A
  layout change before the repair stage needs a sign-off run first and a
  new list.
- Mutant 108 of the control draw cannot change any behaviour, as the
  plan's verification section explains. Mutants 99 and 111 are caught by
  two cases added after S8, which S9 counts (19 of 20).
- `make signoff` was not run as one command. Its frozen steps were run
  one by one on the builds of T19 and T21 (the layout of both levels from
  an empty build folder, both whole sign-off runs with `--record`, and
  every own check with its fault target); its ECO steps were not.
- The kit-update ECO is not signed off, and the release is not made. Its
  scripts stand (`make kit-update`, `make lane-eco`, `make top-eco`,
  `make handoff` and the ECO's own checks) and were tried on the earlier
  frozen layouts (lane S4 and top T18), not on T21. There, the lane ECO's
  whole run passed every check but `record`, for want of a recorded row,
  and the top ECO passed slack (+5.8 ps setup at SS, +5.9 ps hold at FF),
  electrical and frozen in a run of those checks alone. Its SLVT list
  (`eco/setup_endpoints.txt`) belongs to T18 and must be made again on
  the final frozen top. The four-state reset check passes on the ECO
  netlists of lane S4 and top T18.

The SRAM views are typical-only abstracts, so figures that rest on them
(timing through the SRAMs, power and IR drop inside the lanes) are
estimates.
