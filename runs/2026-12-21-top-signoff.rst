Top level to GDS and its first whole sign-off run
==================================================

The top was taken from synthesis to GDS by ``make top-finish`` at commit
449ef32 (run T16), on the lane views of run lane S3, and the sign-off
command then ran whole on it. This record gives the stages, the run's
result by class of check, and what was changed after it.

Stages of T16
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS (ps)
     - Hold (ps)
     - Other
   * - Placement (ideal clocks)
     - +59.8 / 0
     - +20.8
     - 82,205 um² in the core, 58%
   * - Clock tree
     - +4.3 / 0
     - +10.0
     - 11.1% SLVT
   * - Global route, after repair
     - -54.1 / -1,662
     - +2.5
     - 7 edges one track over, before and after repair
   * - Detailed route
     - not timed
     - not timed
     - 0 violations, 4 minutes on 8 threads
   * - Before the repair stage (extracted)
     - -28.8 / -368
     - +9.1
     - 8 pins over the slew limit
   * - After the repair stage (extracted)
     - +6.2 / 0
     - +9.1
     - 7 nets split, no pin over the slew limit, 0 DRC at the finish

The repair stage first ran the router's own repair of a routed design as
it comes. It counted 15,870 pins at or over its limits, most of them on
nets over the lanes that it wanted sharper for crosstalk, put 10,000
repeaters on them, and undid both rounds for the setup they lost
(-213 ps). With crosstalk left out (sign-off times without it) and slew
repair left to the flow, one round closed the router's reading. The
slews that the router read from its extraction in memory stayed under the
limit on nets that the written SPEF put up to 90 ps over; the stage reads
the SPEF back before it looks for slow nets. The last misses are in the
stream cursors' count logic (``g_cursor[*].u_cursor.count``), about 26
gates deep, with 84 ps of clock skew against it between two leaves of the
tree.

First whole sign-off run
------------------------

The sign-off command ran whole on the GDS of T16 (S1, ``--record``, 8
jobs, about 1 h 45 min, most of it in DRC over 310 windows). It gave
SIGNOFF FAIL, on four checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - structure
     - 4 of 6 items; 14 unread inputs and 6 constant outputs not listed
     - ports that the interface leaves unread or constant, with no
       ``[[allow]]`` entry
   * - crossings
     - 1 of 2 items; 398 crossings without an entry
     - the configuration named no ``[[crossing]]``
   * - electrical
     - 11 of 13 items; 1 pin over the slew limit in each mode at SS
     - ``remap62805/B`` at 322.9 ps against 320 ps, which the router read
       under the limit
   * - slack
     - 41 of 42 items; setup in ``func`` at SS -11.6 ps, 15 of 30,275
       endpoints, -81 ps in all
     - the stream cursors' count logic and the read path's replay offset

Every other check passed, among them DRC (0 beyond the stock blocks'
rules), LVS, the power grid, IR drop, placement, equivalence, the RTL
check, the testbench and the netlist simulation, coverage and mutants.
Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - -11.6 ps
     - +199.9 ps
     - +291.1 ps
   * - Hold, ``func``
     - +32.1 ps
     - +17.8 ps
     - +7.7 ps
   * - Setup / hold, ``shift``
     - +337.5 / +32.1 ps
     - +500.0 / +17.8 ps
     - +592.1 / +7.7 ps

Static IR drop, with the supplies at the top's 39 and 40 M9 pin shapes
and the lanes' power as their Liberty gives it, was 7.98 mV on VDD
(1.14% of 0.7 V) against the top's 2.4%. DRC ran on 310 of the die's
1,548 windows, which the command draws, with 181,535 markers in 17 rules
that stock blocks break too. LVS traced the metal and vias to the cells'
and lanes' pins, since the kit has no LVS deck. The top holds 77,875
placed cells besides the lanes. The run's last checks (routing, clocks,
sdc, constrained, exceptions, levels, goals and record) had not reported
after three and a half hours, when this record was written, and are not
judged here. Their constraint audits ran one at a time: the one of the
``shift`` mode at SS took 84 minutes, and the one of ``func`` at SS had
run for 15 minutes. A whole run of the top therefore takes well over four
hours, most of it in DRC and these audits.

After the run
-------------

The structure failures were ports that the interface leaves unread or
constant (14 inputs: AHB-Lite burst, protection and the NONSEQ/SEQ bit,
and the read tag's line index; 6 outputs: write tag bits 11:6), and the
crossing failure was a configuration without any ``[[crossing]]`` entry.
Both now stand in ``signoff/vlsu.toml`` with their reasons (commits
7ac960f and 6e3a4c3).

Sign-off's extraction read the repaired top 18 ps worse than the router
did. The repair stage now aims at +25 ps and splits every load within
10% of the slew limit (commits a34fde3 and 5d4abbd). A trial of that stage
on the same routed database split 44 nets, routed clean and ended at
+11.4 ps setup and +8.4 ps hold in the router's reading, with no pin over
the slew limit.

The top was then built again with that stage (run T17, commit 0f6e4bf),
and the structure, crossings, slack and electrical checks were run alone
on it (S2). All four passed: structure (7 of 7 items, with the 20
ports listed), crossings (9 of 9; the raw core reset and the scan inputs
are taken on their reasons and not verified), slack (42 of 42) and
electrical (13 of 13, no pin over a limit).

.. list-table::
   :header-rows: 1

   * - Setup / hold
     - SS
     - TT
     - FF
   * - ``func``
     - +0.9 / +32.0 ps
     - +214.7 / +19.8 ps
     - +297.2 / +5.0 ps
   * - ``shift``
     - +336.6 / +32.0 ps
     - +499.1 / +19.8 ps
     - +591.2 / +5.0 ps

The remaining checks were not run on T17, so it has no whole sign-off run
yet. Flat timing of T17 (``runs/flat-timing.csv``) still misses by 9.2 ps
at SS in the cursor logic, 10 ps worse than the top's own sign-off on the
lane views reads there; scan shift through its 70 chains passes.
