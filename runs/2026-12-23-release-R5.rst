Release 1.1: make signoff from a clean checkout (R5)
====================================================

Run R5 is ``make signoff`` in a clean clone of commit 5e0118e, with its
build folder empty at the start, on 15 cores. The commit holds the size
check's fix of commit 3f3c149 and, besides it, changes only documents
against R4's commit 56b56a3. R5 built the frozen lane and top, the updated
kit and the ECO of both levels, ran the sign-off command whole on the
frozen levels with ``--record`` (lane S10, top S14) and on the ECO levels
with ``--release`` (lane ER9, top ER7), and ran every own check with its
fault target. The steps (name, exit code, minutes):

::

    lane-build             0  1
    top-build              0  7
    kit-update             0  1
    lane-eco               0  1
    top-eco                0  2
    scan-lane              0  1
    scan-lane-fault        0  1
    xcheck                 0  0
    xcheck-fault           0  0
    scan-top               0  1
    scan-top-fault         0  1
    lane-signoff           0  10
    vt-share               0  1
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
    top-signoff            0  56
    flat-timing            0  2
    flat-timing-fault      0  1
    size-check             0  1
    lane-eco-signoff       0  11
    top-eco-signoff        0  49
    eco-flat-timing        0  1
    eco-flat-timing-fault  0  1
    eco-size-check         0  1
    handoff                0  1
    handoff-fault          0  1

The run took 2 h 6 min (14:47 to 16:53 UTC) and ended with

::

    signoff: every step passed (35 of 35)

All four sign-off runs gave SIGNOFF PASS: lane S10 (28 checks) and top S14
(29) with ``--record``, lane ER9 (30) and top ER7 (31) with ``--release``.
The lock check compared the project with the locked limits and testbench
files in each. ``--record`` left the frozen rows of runs/signoff.csv as
they were, so every recorded figure of S10 and S14 equals that of S9 and
S13, and the ECO release runs matched the rows of lane ER7 and top ER5.
Flat timing gave the same slacks as R4 to the tenth of a picosecond. The
size checks now pass:

::

    size_check: measured 8 x 21992 + 82773 = 258709
    size_check: PASS 258709 is +1.1% from the plan of 256000 (allowed 230400 to 281600)
    size_check: measured 8 x 22106 + 82805 = 259653
    size_check: PASS 259653 is +1.4% from the plan of 256000 (allowed 230400 to 281600)

.. list-table:: Slack of R5 (ps), SS / TT / FF
   :header-rows: 1

   * - Level
     - ``func`` setup
     - ``shift`` setup
     - Hold, both modes
   * - lane S10
     - +32.3 / +121.1 / +153.7
     - +44.0 / +110.1 / +146.4
     - +44.8 / +27.7 / +11.7
   * - top S14
     - +21.2 / +210.1 / +298.2
     - +272.3 / +477.1 / +592.7
     - +35.8 / +20.9 / +7.3
   * - lane ER9
     - +30.4 / +120.5 / +153.3
     - +43.1 / +109.4 / +145.9
     - +45.3 / +31.2 / +18.4
   * - top ER7
     - +14.3 / +209.2 / +298.6
     - +265.3 / +471.5 / +588.1
     - +35.8 / +20.8 / +9.6

Flat timing: frozen +28.4 ps between registers and +27.6 ps at ports at SS,
+9.2 and +8.1 ps of hold at FF; ECO +21.5 and +29.1 ps, and +9.6 and
+12.5 ps. ``make handoff`` wrote both designs' folders under one manifest,
and ``handoff-fault`` saw its check refuse three damaged copies. The
excerpt is ``runs/excerpts/release-R5-signoff.txt``; runs/flat-timing.csv
and runs/flat-timing-eco.csv are the tables of this run.
