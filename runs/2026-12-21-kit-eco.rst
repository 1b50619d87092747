Kit-update ECO of the frozen design
===================================

The ECO starts from the frozen routed databases of lane S5 and top T21.
``make kit-update`` writes the updated copy of the kit to
``build/kit-update/asap7``: 42 cells leave 21 Liberty files (the SLVT
``XOR2xp5`` and ``XNOR2xp5`` and every ``AO333`` and ``OA333`` in R, L and
SL, 14 masters), and the wire capacitance of M1 to M4 rises by 10% in the
layer RC settings and in the extraction rules.

.. list-table:: Layer capacitance in the flow's RC settings (fF/um)
   :header-rows: 1

   * - Layer
     - Frozen kit
     - Updated kit
   * - M1
     - 1.0e-10
     - 1.1e-10
   * - M2
     - 0.1845
     - 0.2030
   * - M3
     - 0.1540
     - 0.1694
   * - M4
     - 0.1894
     - 0.2084

Neither frozen netlist holds a banned cell (``make banned-check-fault``
counts both), so the swap session changes nothing and every change comes
from the higher capacitance.

Lane
----

Lane E1 (``make lane-eco`` at commit 88a93d6) read +18.5 ps of setup in
the router before and after repair, and added 82 hold buffers and resized
27 cells. Its whole run lane ES1 (``--record``) gave SIGNOFF PASS with 29
checks, and the release run lane ER1 (``--release``, commit a1b623c) gave
SIGNOFF PASS with 30 checks, record among them.

The updated lane's slow view asks more setup at its chaining pins than
the frozen one: 441.8 ps against 435.2 ps at ``chn_ld_ready[3]``, read in
the top's runs S9 and E1 on the same lane pin.

Top
---

Top E1 (commit 37b594a) swapped to SLVT the logic on the paths to the 64
endpoints that S9 passed by less than 20 ps at SS (210 cells), split 31
nets near the slew limit, and met setup in the router with +2.1 ps. The
slack check alone on E1 failed:

::

    FAIL  slack        41 of 42 items passed, 716 s
            fail setup/func/SS: -0.006394 ns (at least 0), chn_ld_ready[19] to u_lane4/chn_ld_ready[3]; 3 of 30295 endpoints miss, by 0.009005 ns in all

The top's path there is an input buffer and one hold buffer, as in T21
(+3 ps). The lane's view took the other 6.6 ps. The four chaining inputs
into ``u_lane4`` had 20 to 23 ps of hold at FF in the same run, so a
12 ps hold buffer on each could go.

Top E2 (commit 7c1b803) took out spare hold buffers by the router's own
figures, as the frozen repair stage does, with a setup limit of 25 ps.
It removed one buffer, on ``chn_st_stream[1]`` into ``u_lane0``, and left
the four on the ``u_lane4`` inputs, so it was stopped before its views
were written. Why the router's figures kept them was not traced.

Top E3 (commit d0e242e) removes the hold buffers on the paths to the
endpoints that E1's sign-off figures list in ``eco/hold_spare_endpoints.txt``,
while E1's hold at FF less the buffers' delays stays over 5 ps. It took out
the four buffers (11.8 to 12.2 ps each at FF) and read +10.8 ps of setup and
+1.8 ps of hold in the router. The slack, electrical and frozen checks
alone then passed slack (+6.4 ps setup at SS, +3.3 ps hold at FF) and
failed frozen placement on the four removed buffers, which
``signoff/vlsu_eco.toml`` now lists as exceptions with the reason
(commit a1b623c).

.. list-table:: Cells changed by the ECO, fill and taps aside
   :header-rows: 1

   * - Level
     - Added
     - Removed
     - Resized
     - Moved
   * - Lane E1
     - 82
     - 0
     - 27
     - 0
   * - Top E3
     - 31
     - 4
     - 210
     - 0

Whole runs
----------

Lane ES1 and top ES1 are whole runs with ``--record``, on lane E1 and
top E3. Both gave SIGNOFF PASS (lane 29 checks, top 30). The top ran on
14 cores in 1 h 18 min, lane ES1 on 6 in 25 minutes. Their verdict lines
are in ``excerpts/``.

.. list-table:: Slack in ps, frozen (lane S5, top S9) and ECO (lane ES1, top ES1)
   :header-rows: 1

   * - Check
     - Lane frozen
     - Lane ECO
     - Top frozen
     - Top ECO
   * - setup, ``func``, SS / TT / FF
     - +31.2 / +120.3 / +153.7
     - +30.4 / +119.9 / +153.3
     - +0.6 / +209.1 / +298.8
     - +6.4 / +207.2 / +297.4
   * - setup, ``shift``, SS / TT / FF
     - +41.7 / +109.1 / +145.9
     - +41.0 / +108.7 / +145.6
     - +317.5 / +496.5 / +599.1
     - +310.9 / +491.1 / +594.5
   * - hold, both modes, SS / TT / FF
     - +45.0 / +26.2 / +15.4
     - +47.7 / +29.4 / +15.4
     - +38.9 / +21.2 / +3.7
     - +39.1 / +21.7 / +3.3

Flat timing of the ECO (``make eco-flat-timing`` on the netlists and
extraction of ES1 and lane ES1) gives +13.3 ps of setup at SS between
registers and +17.9 ps at ports, and +5.8 ps and +3.4 ps of hold at FF.
The frozen design's were +6.7, +11.8, +5.5 and +4.0 ps (S8).

Static IR drop at the top rose from 1.82% to 1.83% on VDD and from 1.94%
to 1.95% on VSS, and the lane's stayed at 0.55% on each rail. The top's
DRC markers in the 17 rules that stock blocks also break went from
184,015 to 184,653 on the same 310 windows.

The own checks on the ECO all passed: ``make banned-check``,
``frozen-check`` (lane 1,370 pins and 4 SRAMs, top 2,628 pins and 8 lanes
as frozen), ``eco-scan-lane``, ``eco-scan-top`` (70 chains, no mismatch),
``eco-xcheck``, ``eco-flat-timing``, ``eco-vt-share`` (lane 3.3%, top
18.9% SLVT) and ``eco-size-check`` (8 x 21,943 + 81,212 = 256,756, +0.3%
from the plan), and each fault target refused its damaged input.
``make handoff`` wrote 14 files and checked them against its manifest.

Release runs
------------

The release runs apply the release bars, under which nothing may be open
and the main figures must lie within 2% of ``runs/signoff.csv``. Lane ER1
(commit a1b623c, 6 cores, 25 minutes) gave SIGNOFF PASS with 30 checks,
and top ER1 (commit 22edabb, 10 cores, 1 h 26 min) gave SIGNOFF PASS with
31 checks:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vlsu_eco: 31 passed; not applicable: antenna, rebuilt, faults

Top ES1 and ER1 include the testbench run ``lookups``; lane ES1 and ER1
ran before it. Two testbench changes came after them all: ``lookups`` in
the lane's description and a new case in ``strided``. The lane's release
run lane ER2 (commit ff1c629, 6 cores, 31 minutes) has them and gave
SIGNOFF PASS with 30 checks, its mutants at 26 of 30 and 18 of 20. For the
top they count only in a run of the bench, coverage and mutant checks alone
at commit 2c41408 (30 of 30 and 19 of 20). ``make signoff`` was not run
as one command from a clean checkout.
