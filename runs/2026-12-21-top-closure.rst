Closing the top: aligned grid, shorter cursor logic and spare hold buffers
==========================================================================

The whole run S6 on layout T18 failed on one check, static IR drop on VDD
(2.54% against the top's 2.4%), and passed setup at SS by only +0.9 ps in
the stream cursors' count logic, where flat timing read -9.4 ps. Three
changes followed, and both levels were then built again from an empty
build folder (lane and top T19) and run whole (lane S5 and top S7).

Power grid
----------

The ir check sinks each lane's 43 mA at the middle of its 17 M6 supply
stripes. With the top's M7 straps at a 10.8 um pitch, the nearest strap
lay 5 to 6 um from that point, and about 10 mV of the 17.8 mV drop lay
along the lanes' stripes. The trial grid G2, with the M7 pitch at a ninth
of the lanes' pitch (11.616 um) and a VDD strap over each lane's middle,
read 1.81% on VDD and 1.94% on VSS in the ir check alone. It is now the
flow's grid (commit 2e0dda4).

G2's router read -0.3 ps of setup on ``chn_ld_ready[31]`` into
``u_lane7``. That path is not long: the wire from the port's buffer to the
lane pin adds 0.2 ps. Its port budget leaves about 20 ps between the
top's 390 ps and the lane's own input path, and in G2 the clock tree's
hold repair had put a 14 ps buffer on it to reach its 10 ps hold margin
at FF. The M7 straps take no track that this path needs.

Two ways to keep hold repair off such paths were tried:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top trial G3 (old RTL)
     - hold repair at the clock tree keeps 20 ps of setup, at global
       route 5 ps
     - the tree left 1,337 hold misses to the route stage, whose repair
       took 3,693 buffers, and global route stopped on an edge three tracks
       over
   * - top trial T19b (new RTL)
     - the same with 10 ps at the clock tree
     - global route read -221.6 ps of setup (TNS -83,889 ps); stopped
   * - top T19 (new RTL)
     - none; the repair stage takes out spare hold buffers (below)
     - +7.2 ps of setup and +5.4 ps of hold in the router's reading

Stream cursor logic
-------------------

The worst paths of S6 ran about 26 gates from ``u_stream_table.unit_up``
into ``g_cursor[*].u_cursor.count``: the stride class selected the step,
a 48-bit add gave the next offset, and the run length was worked out from
that offset. Commit e0235b8 works out the next run for every stride class
in parallel and selects by class last, counts unit strides for all four
widths at once, and adds every multiple of a short stride to the offset
ahead, picked by the count in one flat select. The read path multiplies
both candidate counts by the stride before its end-of-group select. The
old and new modules were proven equal with Yosys over matched registers
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``, 279 and
1,954 points, none unproven), and the same proof fails on a copy with one
constant changed.

.. list-table::
   :header-rows: 1

   * - Path class, arrival at D in synthesis (ps)
     - Before
     - After
   * - ``unit_up`` to ``u_cursor.count``
     - 1,078
     - 532
   * - ``u_cursor.count`` to ``u_cursor.address``
     - 1,081
     - 1,064
   * - ``u_cursor.count`` to ``u_cursor.count``
     - 1,076
     - 1,066
   * - ``input_tag`` to ``replay_offset``
     - 1,192
     - 1,078
   * - Cells of the top at synthesis
     - 52,343
     - 53,373

Only the first and the last class gained much. The count-to-address and
count-to-count paths still go through the 48-bit address add and the
run-length compare.

Spare hold buffers
------------------

T19's route stage repaired hold on global-route estimates and put 5,566
buffers in. Routed and extracted, the repair stage then read -131.9 ps of
setup on ``chn_ld_ready[31]``:

::

   485.37  485.37   clock network delay (propagated)
   390.00  875.37 v input external delay
    38.24  915.05 v hold160512/Y (BUFx4_ASAP7_75t_R)
    38.28  953.33 v hold160513/Y (BUFx4_ASAP7_75t_R)
    28.06  981.39 v hold160514/Y (BUFx2_ASAP7_75t_R)
    36.95 1018.34 v input20501/Y (BUFx4_ASAP7_75t_R)
    28.03 1046.37 v hold156591/Y (BUFx2_ASAP7_75t_R)
    27.83 1074.20 v hold156592/Y (BUFx2_ASAP7_75t_R)
          -131.93   slack (VIOLATED)

The same input had 80.8 ps of hold at FF, and 49 such buffers sat on the
chaining inputs of lanes 4 to 7. The clock pins of the lanes arrive within
10 ps of where they did in T18, relative to the registers' mean, so the
estimates of global route, not the tree, put them there. The repair stage
now removes, on every path that fails setup, the hold buffers whose delay
the worst hold slack through them can spare with 10 ps left, and routes
the joined nets again together with its slew splits (commit 44f60fa). On
T19 it took out 141 buffers (on chaining inputs, ``u_store_wakeup.all_hold``
and ``u_write_path.sent_index``). Routed again, the stage read -48.0 ps of
setup and -21.6 ps of hold on seven endpoints, which two rounds of the
router's repair closed with 3 hold buffers and 21 other buffers.

.. list-table::
   :header-rows: 1

   * - Stage of T19
     - WNS / TNS (ps)
     - Hold (ps)
     - Other
   * - Placement (ideal clocks)
     - +54.8 / 0
     - +21.8
     - 82,334 um², 58%
   * - Clock tree
     - +6.8 / 0
     - +10.0
     - 2,786 hold buffers
   * - Global route, after repair
     - -106.7 / -4,796
     - -16.4
     - 3 edges one track over
   * - Routed, before the repair stage
     - -131.9 / -2,671
     - +10.4
     - 0 DRC
   * - Spare hold buffers taken out, routed again
     - -48.0 / -524
     - -21.6
     - 141 buffers removed, 28 nets split
   * - After the spare buffers left and the router's repair
     - +7.2 / 0
     - +5.4
     - 0 DRC, 18.4% SLVT

Whole run S7 on T19
-------------------

The sign-off command ran whole on T19 (``--record``, 12 jobs), after the
lane's whole run lane S5 on the same build (SIGNOFF PASS, 28 checks, the
same figures as lane S4). S7 was stopped during its DRC check after 49
minutes, once T20 and T21 had been built, so it has no verdict. Every
check that reported passed except two:

- ``ir`` passed both rails and failed only its pending item: VDD 1.82%
  (12.7 mV at ``u_lane6``'s supply node) and VSS 1.94% (13.6 mV at
  ``u_lane7``'s), against the top's 2.4%, so the pending row was removed.
- ``slack`` failed setup in ``func`` at SS by 4.4 ps on 10 endpoints
  (16.8 ps in all). The worst runs about 30 gates from
  ``u_stream_table.limit[4]`` into ``cmd_resp_valid``, where the router
  read +30 ps on its own extraction and +44 ps on sign-off's SPEF. The
  others are chaining inputs into lanes 3 to 7, behind hold buffers, and
  the stream table's ``state`` and ``cmd_resp_code``. Hold passed at
  every corner (+7.5 ps at FF, ``chn_ld_ready[29]`` into ``u_lane7``).

Lock, size, design, structure, placement, coverage, bench, crossings,
equiv, parasitics, electrical, corners, gatesim, grid, macros, mutants,
power, rtl, lvs and routing passed. Mutants read 29 of 30 and 17 of 20.

Last paths by sign-off's list (T20 and T21)
-------------------------------------------

On the same wires the router's timer reads long paths up to 48 ps faster
than sign-off's (gate by gate, 1 to 5 ps each), and the two pick
different reference registers for the port budgets: sign-off, with one
corner loaded, took a register at 507 ps at SS, the router's repair, with
SS and FF loaded, one at 485 ps. Its repair therefore can't aim at the
paths that sign-off sees short. Two changes use sign-off's own list
instead (commit 31ace51):

- ``flow/setup_endpoints.py`` writes the endpoints of S7 under 10 ps of
  setup at SS that have at least 8 ps of hold at FF (56,
  ``flow/vlsu/setup_endpoints.txt``), and the repair stage swaps the
  logic on the worst path to each to SLVT before the router's repair
  (221 cells, with the same footprint, so no wire moves).
- Spare hold buffers are taken out on every path under 15 ps of setup in
  the router's reading, down to the router's own hold margin of 5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router, setup / hold (ps)
     - Sign-off, setup at SS (ps)
   * - T19
     - spare hold buffers on failing paths, 10 ps kept
     - +7.2 / +5.4
     - -4.4 (S7)
   * - T20
     - and SLVT on the 56 listed paths
     - +2.4 / +4.2
     - -10.8 on ``chn_ld_ready[24]``; register paths pass but
       ``u_read_path.replay_offset`` (-3.4); slack alone (S7b)
   * - T21
     - and spare hold buffers under 15 ps, 5 ps kept (299)
     - +5.9 / +1.5
     - +0.6 (S8), hold +3.7 at FF

On T20, sign-off read the clock at the reference register 22 ps later than
the router and at ``u_lane6``'s clock pin 13 ps later, so the chaining
inputs lost 9 ps against the router's reading, while their hold at FF
read 5 to 7 ps better than the router's. T21 takes out the hold buffers
that this leaves spare.

Whole runs S8 and S9 on T21
---------------------------

S8 (commit 26f075a, ``--record``, 12 jobs) passed every check it reached:
lock, size, structure, design, bench, coverage, placement, crossings,
equiv, electrical, parasitics, slack, corners, gatesim, grid, macros,
rtl, power, mutants and lvs. Its ``ir`` check read the two rails within
the limit and failed only on the pending row ``vlsu:ir:drop/VDD``, which
the run had read at its start, before that row was removed. S8 was
stopped there, after 43 minutes, and S9 was started on the same layout.

.. list-table::
   :header-rows: 1

   * - Slack of T21 (ps, S8)
     - SS
     - TT
     - FF
   * - ``func`` setup
     - +0.6 (``chn_ld_ready[29]`` into ``u_lane7``)
     - +209.1
     - +298.8
   * - ``shift`` setup
     - +317.5
     - +496.5
     - +599.1
   * - hold, both modes
     - +38.9
     - +21.2
     - +3.7 (``chn_ld_ready[31]`` into ``u_lane7``)

Between registers the worst setup at SS is +6.8 ps
(``u_read_path.replay_offset`` from ``input_tag``), the stream cursors
have +21.1 ps and the stream table's command response more than 25 ps.
Flat timing of T21 on S8's netlists and extraction passes: setup at SS
+6.7 ps between registers and +11.8 ps at the ports, hold at FF +5.5 ps
between registers and +4.0 ps at the ports (runs/flat-timing.csv).

S9 (commit 6a06112, ``--record``, 14 jobs) ran whole on T21, after the
pending row was removed and with the testbench cases that catch mutants 99
and 111. It took 1 h 25 min and gave SIGNOFF PASS: every check passed, and
frozen, antenna, rebuilt and faults had nothing to judge. Its slack and IR
drop equal S8's. DRC passed on 310 of the die's 1,548 windows, with its
184,015 markers in the 17 rules that stock blocks break too. Mutants read
29 of 30 and 19 of 20. ``make size-check`` on the reports of lane S5 and
S9 passes: 8 x 21,861 + 81,185 = 256,073 against the plan of 256,000.

What is still short
-------------------

T19 was built up to its routed database with six threads a stage
(``FLOW_THREADS=6`` on make's command line), and its repair stages, T20
and T21, with the flow's eight. ``make top-finish`` at commit 7f627ec, from
an empty build folder with the flow's default of eight threads, gave the
same synthesis, placement, clock tree and routed database as T19, and the
same DEF, netlist and SPEF as T21, byte for byte, in 27 minutes for both
levels.


The top passes with almost no setup margin on the chaining inputs, well
short of the 20 ps aimed at for the kit update. The window of those inputs
is narrow (about 20 ps between the top's budget and the lane's input path,
with hold at FF on the other side), and the repair stage misreads it. On
T21, a router session with SS alone took its budgets' reference register
11.5 ps later than the repair stage's session with SS and FF loaded
together, and read ``chn_ld_ready[29]`` into ``u_lane7`` at -5.6 ps
against +5.9 ps (sign-off +0.6 ps). The next step is to repair setup in a
session with SS alone and hold in one with FF alone, as sign-off times
them, and only then to add margin.
