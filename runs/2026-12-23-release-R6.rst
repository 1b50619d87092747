Release 1.2: make signoff from a clean checkout (R6)
====================================================

Run R6 is ``ECO_WHOLE_FLAGS=--record make signoff`` in a clean clone of
commit b69d015, with its build folder empty at the start, on 15 cores. The
commit holds the repaired top RTL and the routed trim of the lanes' clocks
(run record "Top layout of the repaired RTL"). R6 built the frozen lane
and top, the updated kit and the ECO of both levels, ran the sign-off
command whole on every level with ``--record`` (lane S11, top S15, lane
ER10, top ER8), so that all four rows of runs/signoff.csv were written
from the new layout, and ran every own check with its fault target. The
steps (name, exit code, minutes):

::

    lane-build             0  1
    top-build              0  5
    kit-update             0  1
    lane-eco               0  1
    top-eco                0  2
    scan-lane              0  1
    scan-lane-fault        0  0
    xcheck                 0  0
    xcheck-fault           0  1
    scan-top               0  1
    scan-top-fault         0  1
    vt-share               0  1
    lane-signoff           0  7
    vt-share-fault         0  1
    size-check-fault       0  1
    banned-check           0  1
    banned-check-fault     0  1
    frozen-check           0  1
    frozen-check-fault     0  1
    eco-scan-lane          0  1
    eco-scan-top           0  1
    eco-scan-top-fault     0  1
    eco-xcheck             0  1
    eco-vt-share           0  1
    top-signoff            0  35
    flat-timing            0  1
    flat-timing-fault      0  1
    size-check             0  1
    lane-eco-signoff       0  7
    top-eco-signoff        0  46
    eco-flat-timing        0  1
    eco-flat-timing-fault  0  1
    eco-size-check         0  1
    handoff                0  1
    handoff-fault          0  1

The run took 1 h 35 min (20:36 to 22:11 UTC) and ended with

::

    signoff: every step passed (35 of 35)

All four sign-off runs gave SIGNOFF PASS: lane S11 (28 checks), top S15
(29), lane ER10 (29) and top ER8 (30). The lock check compared the project
with the locked limits and testbench files in each. The frozen and ECO
layouts of both levels are byte for byte those of T27 and E5 in DEF, and
the lane's those of 1.1. The lane's figures equal those of S10 and ER9 but
for the power of its workload (frozen 30.27 against 30.28 mW, ECO 30.38
against 30.39 mW), since the workload's activity comes from the repaired
top.

.. list-table:: Slack of R6 (ps), SS / TT / FF
   :header-rows: 1

   * - Level
     - ``func`` setup
     - ``shift`` setup
     - Hold, both modes
   * - lane S11
     - +32.3 / +121.1 / +153.7
     - +44.0 / +110.1 / +146.4
     - +44.8 / +27.7 / +11.7
   * - top S15
     - +16.8 / +224.1 / +325.6
     - +205.6 / +426.3 / +549.0
     - +35.5 / +20.1 / +5.6
   * - lane ER10
     - +30.4 / +120.5 / +153.3
     - +43.1 / +109.4 / +145.9
     - +45.3 / +31.2 / +18.4
   * - top ER8
     - +11.6 / +221.0 / +323.7
     - +199.4 / +421.6 / +545.1
     - +36.0 / +21.1 / +8.2

The top's setup at SS is 4.4 ps lower than in 1.1 (S14, +21.2 ps) and
misses the 20 ps aim. Its hold at FF is 1.7 ps lower. The ECO top's setup
is 2.7 ps lower than in 1.1 (ER7, +14.3 ps) and meets its aim of 10 ps.

Flat timing: frozen +32.4 ps between registers and +31.7 ps at ports at
SS, +10.0 and +6.7 ps of hold at FF; ECO +34.7 and +27.3 ps, and +10.2
and +8.3 ps. Size: frozen 8 x 21,992 + 84,139 = 260,075 (+1.6% from the
plan), ECO 8 x 22,106 + 84,157 = 261,005 (+2.0%). ``make handoff`` wrote
both designs' folders under one manifest of 62 files, and
``handoff-fault`` saw its check refuse three damaged copies. The excerpt
is ``runs/excerpts/release-R6-signoff.txt``; runs/flat-timing.csv and
runs/flat-timing-eco.csv are the tables of this run.

After R6, the ECO levels were run whole again in the same build with
``--release`` (``make lane-eco-signoff SIGNOFF_FLAGS=--release`` and then
``make top-eco-signoff``), against the rows that R6 had recorded. Both
gave SIGNOFF PASS, lane ER11 with 30 checks and top ER9 with 31, the
record check among them:

::

    SIGNOFF PASS vlsu_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vlsu_eco: 31 passed; not applicable: antenna, rebuilt, faults
