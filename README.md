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

The design is not signed off. Both levels are routed to GDS. The lane
partition's whole sign-off run gives SIGNOFF PASS (run lane S3). The top
level has no whole run with a verdict yet. Its first whole run (S1, on
run T16) failed four checks (a setup miss of 11.6 ps at SS, one pin 2.9
ps over the slew limit, and two configuration gaps, now filled). On the
rebuilt top (T17) those four pass (S2: setup +0.9 ps at SS, hold +5.0 ps
at FF), and a second whole run (S4) passed every one of the 21 checks
that reported, DRC, LVS, power grid, equivalence and every function check
among them, before it was stopped after 4 h 17 min. Its nine last checks
(ir, routing, clocks, sdc, constrained, exceptions, levels, goals,
record) are not judged on the routed top. The command had run its
sessions on the top one at a time, since it sizes each by the database,
and 1.8 million fillers made up most of it; the top is now filled with
decap cells first (T18), which shrinks that database to 171 MB and lets
the sessions run side by side (S5: slack and electrical pass in 13.5
minutes with the same figures). A whole run of T18 should take about four
and a half hours.

The RTL is frozen (doc/plan.rst, RTL freeze). What is still open stands in
`signoff/pending` and under Open items below.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Read and write port line rates, line-aligned unit stride, 8 to 64 bits | 100% | 100% and 100% | testbench `workload`, top S1 |
| Load latency, last line to first chained word | at most 11 cycles | 8 cycles | same |
| Release latency, complete in all lanes to release | at most 2 cycles | 1 cycle | same |
| Setup at SS with 5% OCV, `clk` 1.111 ns | slack 0 or more | lane +31.2 ps; top -11.6 ps in `func` (15 endpoints), +337.5 ps in `shift`; top after the new repair stage +0.9 ps in `func`, +336.6 ps in `shift` | lane S3, top S1, top S2, S4 and S5 (not whole) |
| Hold at SS, TT and FF | slack 0 or more | lane +15.4 ps at FF; top +7.7 ps at FF (+5.0 ps after the new repair stage) | lane S3, top S1, S2, S4, S5 |
| Flat timing of the top with its lanes, between registers | slack 0 or more | SS setup -25.7 ps, in the top's cursor logic (-9.2 ps after the new repair stage, -9.4 ps with the decap fill); FF hold +9.1 ps | `make flat-timing` on T16, T17 and T18, runs/flat-timing.csv (T18) |
| Static IR drop, supplies at the top's M9 pins | lane 0.6%, top 2.4% | lane 0.55%, top 1.14% | lane S3, top S1 |
| DRC and LVS | no class beyond a stock block's | both levels clean; the top's decap fill (T18) not yet checked | lane S3, top S1 and S4 |
| Scan shift through every chain | every chain | lane 6 chains, top 70 chains, no mismatch | `make scan-lane`, `make scan-top` |
| Lane starting utilization | 54% | 53.9% | lane placement, commit ab0d25a |
| Channels between lanes, outline | at most 12 um, about 5:1 | 10.26 um; 851.0 x 171.5 um (4.96:1) | top T16 |
| SLVT share of cells | at most 25% | lane 3.3%, top 18.0%, routed | lane S3, top T16 (`flow/vt_share.py`) |
| Size, placed instances of 8 lanes and the top | about 210,000 | 8 x 21,861 + 77,911 = 252,799, 20.4% over | lane S3, top T17 (`make size-check`) |
| Coverage of lines and branches | 90% | 99.4% and 99.4% at the top, 99.6% and 99.4% in the lane | top S1, lane S3, and CI |
| Mutants caught, all and control | the sign-off command's limits | top 93.3% and 75.0% (28 of 30, 15 of 20); lane 86.7% and 85.0% | top S1, lane S3 |

Runs are listed in [runs/runs.rst](runs/runs.rst); each has its commit
there. S2 is a run of the structure, crossings, slack and electrical checks
alone, on the top built again with the repair stage's final settings; S5
one of slack and electrical alone on the decap-filled top T18. S4 is a
whole run of T17 that was stopped before its verdict.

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
integration notes). It runs outside CI. The top's whole run is
expected to take about four and a half hours, most of it in the
constraint audit of `func` at SS, which searches from each of the top's
2,626 ports twice (S4 on T17, before the decap fill, was on course for over seven
hours and was stopped). Other targets:
`make model` (ordering models), `make lane-finish`, `make top-finish`
(layout of each level to GDS), `make top-views`, `make pictures`,
`make help`. The layout steps repeat exactly: built again from the top's
synthesis in a separate folder, with the same lane, the top's routed
database, DEF and SPEF of run T17 came out byte for byte the same, in 18
minutes.

## Open items

Items not met stand in `signoff/pending` with their figure and cause:

- The unit's routed size is 252,799 placed instances against about
  210,000. The lanes are smaller than planned and the top's own cells are
  4.3 times its estimate.
- Flat timing of the top with its lanes misses by 9.4 ps at SS in the
  stream cursors' count logic (11 endpoints, T18; 9.2 ps on T17, whose
  extraction differs only by the fill), about 26 gates deep, where the
  top's own sign-off reads +0.9 ps. Its port paths are reported, not
  judged, since a flat session counts the lanes' registers into the mean
  clock arrival that the port budgets start from; they read -2.8 ps of
  hold at FF (7 ports; -3.7 ps on T17).

The top's first whole sign-off run (S1) failed on structure, crossings,
slack and electrical. On the top rebuilt with the final repair stage
(T17), those four checks pass in run S2, which ran them alone. The whole
run of T17 (S4) was stopped before its verdict with 21 checks passed and
none failed; ir, routing, clocks, sdc, constrained, exceptions, levels,
goals and record are not judged on the routed top, and DRC not on the
decap-filled T18. SLVT, the strip's routing and the top's GDS, open before, are now
met. Two mutants of the general draw survive at the top; the plan's
verification section says why no check at the ports can show them. The
SRAM views are typical-only abstracts, so figures that rest on them
(timing through the SRAMs, power and IR drop inside the lanes) are
estimates.
