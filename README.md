# waal-vlsu

The chained vector load-store unit of a vector core, on ASAP7 at 900 MHz.
It sits between one L2 slice and the core's eight arithmetic lanes and moves
unit-stride and strided streams of 8- to 64-bit elements, one 64-byte line
per cycle in each direction. The top level `vlsu` holds the AHB-Lite
registers, the address generator for four streams, the range-tag table and
the group wakeup. Eight copies of the hardened lane partition `vlsu_lane`
hold the element select, the load and store buffers and the scoreboard
slices (32 SRAM macros in all).

![Placed top level](runs/pictures/vlsu.png)

The design is not signed off. The lane partition is routed to GDS and its
whole sign-off run gives SIGNOFF PASS. The top level is placed at the real
clock and its clock tree closes, but its first global route overflows in
the strip above the lanes and misses timing by 485 ps, so the top has no
GDS or sign-off run yet (runs/2026-12-20-top-route.rst).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Read port line rate, line-aligned unit stride, 8 to 64 bits | 100% | 100% | testbench `workload`, lane sign-off run, commit 0fffb7d |
| Write port line rate, same windows | 100% | 100% | same |
| Load latency, last line to first chained word | at most 11 cycles | 8 cycles | same |
| Release latency, complete in all lanes to release | at most 2 cycles | 1 cycle | same |
| Setup at SS with 5% OCV, `clk` 1.111 ns | slack 0 or more | lane +27.9 ps routed; top +0.1 ps after its clock tree, -485 ps at its first global route | lane S2, top T9 (runs/runs.rst) |
| Hold at SS and FF | slack 0 or more | lane +3.1 ps at FF; top not routed | lane S2 |
| Static IR drop | lane 0.6%, top 2.4% | lane 0.55%; top not run | lane S2 |
| Lane starting utilization | 54% | 53.9% | lane placement, commit ab0d25a |
| Channels between lanes | at most 12 um | 10.26 um | top T4 |
| SLVT share of cells | at most 25% | lane 2.3% placed; top 4.5% synthesized, 28.7% after its clock tree and repair | lane S2, top T9 |
| Size, placed instances of 8 lanes and the top | about 210,000 | 8 x 20,898 routed + 79,326 placed = 246,510 | lane S2, top T4 |

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | Design plan and specification: units, pipeline, ordering, floorplan, clocking, budgets, size |
| [doc/interface.rst](doc/interface.rst) | Interface specification: ports, registers, ordering, reset, rates |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | What you need to connect the unit, and which views are built |
| [runs/runs.rst](runs/runs.rst) | Table of the layout runs and the records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and calls |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top (`rtl/top`), the lane (`rtl/lane`), SRAM wrappers (`rtl/mem`) and clock gate, synchronizer and reset wrappers (`rtl/lib`) |
| `tb/` | Self-checking top-level testbench, and models of the SRAM macros and the clock-gate cell (`tb/models`) |
| `model/` | Python reference model and the two Murphi ordering models |
| `tests/` | Unit tests of the reference model; `tests/cases` holds their inputs |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Floorplan, power grid, placement and view scripts per level, and the project's own layout checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations of both levels, with the locked limits |
| `runs/` | Run table, run records, layout pictures and report excerpts |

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
tests, the sign-off command's lock, design, testbench and mutant checks at both
levels, every testbench run again in the four-state simulator, a
four-state check that no control output is unknown after reset, the lane
flow through placement with its own checks and an equivalence proof of its
netlist, and the sign-off command's early checks at both levels. It took
16 to 19 minutes on 15 cores in the last clean-clone runs. Results go to
`build/`.

Other targets: `make signoff` (every level to GDS, its whole sign-off run
and the project's own checks, outside CI), `make model` (ordering models),
`make lane-place`, `make top-place` (layout of each level through
placement), `make help`.

## Open items

Items not met stand in `signoff/pending` with their figure and cause: the
unit's size, the top's SLVT share after its clock tree, and the routing of
the strip above the lanes, which keeps the top from GDS. Two mutants of the
sign-off command's draw survive; the plan's verification section says why
no check at the ports can show them.
