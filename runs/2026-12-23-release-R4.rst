Release 1.1: make signoff from a clean checkout (R4)
====================================================

Run R4 is ``make signoff`` in a clean clone of commit 56b56a3, with its
build folder empty at the start, on 15 cores. It built the frozen lane and
top, the updated kit and the ECO of both levels, ran the sign-off command
whole on the frozen levels with ``--record`` (lane S9, top S13) and on the
ECO levels with ``--release`` (lane ER8, top ER6), and ran every own check
with its fault target. It rebuilt the layouts of lane L3, top T24 and the
ECO E4 byte for byte in DEF. The steps (name, exit code, minutes):

::

    lane-build             0  1
    top-build              0  8
    kit-update             0  1
    lane-eco               0  1
    top-eco                0  3
    scan-lane              0  1
    scan-lane-fault        0  0
    xcheck                 0  1
    xcheck-fault           0  0
    scan-top               0  1
    scan-top-fault         0  1
    vt-share               0  1
    vt-share-fault         0  1
    size-check-fault       0  1
    lane-signoff           0  11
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
    flat-timing            0  1
    flat-timing-fault      0  1
    size-check             2  1
    lane-eco-signoff       0  11
    top-eco-signoff        0  55
    eco-flat-timing        0  1
    eco-flat-timing-fault  0  1
    eco-size-check         2  1
    handoff                0  1
    handoff-fault          0  1

The run took 2 h 13 min (01:09 to 03:22 UTC) and ended with

::

    signoff: FAIL in size-check(exit 2) eco-size-check(exit 2)

All four sign-off runs gave SIGNOFF PASS: lane S9 (28 checks) and top S13
(29) with ``--record``, lane ER8 (30) and top ER6 (31) with ``--release``.
The lock check compared the project with the locked limits and testbench
in each. The two size checks stopped on names that the flow now gives to
cells it inserts and the script did not know, as it must on such a name:

::

    size_breakdown: FAIL vlsu_lane: cell pad3506 (BUFx2_ASAP7_75t_R) was inserted by the router under a name this script does not know
    size_breakdown: FAIL vlsu: cell lane_clock_delay32557 (BUFx2_ASAP7_75t_SL) was inserted by the router under a name this script does not know

``pad`` cells are the lane's hold padding (counted as hold buffers) and
``lane_clock_delay`` cells the top's delay buffers in front of the lanes'
clock pins (counted with the clock tree). Commit 3f3c149 adds both. Run on
R4's layouts and reports afterwards, the checks pass:

::

    size_check: measured 8 x 21992 + 82773 = 258709
    size_check: PASS 258709 is +1.1% from the plan of 256000 (allowed 230400 to 281600)
    size_check: measured 8 x 22106 + 82805 = 259653
    size_check: PASS 259653 is +1.4% from the plan of 256000 (allowed 230400 to 281600)

A run of ``make signoff`` at a commit with this fix has not been made yet,
so release 1.1 has no run in which every step passed.

.. list-table:: Slack of R4 (ps), SS / TT / FF
   :header-rows: 1

   * - Level
     - ``func`` setup
     - ``shift`` setup
     - Hold, both modes
   * - lane S9
     - +32.3 / +121.1 / +153.7
     - +44.0 / +110.1 / +146.4
     - +44.8 / +27.7 / +11.7
   * - top S13
     - +21.2 / +210.1 / +298.2
     - +272.3 / +477.1 / +592.7
     - +35.8 / +20.9 / +7.3
   * - lane ER8
     - +30.4 / +120.5 / +153.3
     - +43.1 / +109.4 / +145.9
     - +45.3 / +31.2 / +18.4
   * - top ER6
     - +14.3 / +209.2 / +298.6
     - +265.3 / +471.5 / +588.1
     - +35.8 / +20.8 / +9.6

Flat timing: frozen +28.4 ps between registers and +27.6 ps at ports at SS,
+9.2 and +8.1 ps of hold at FF; ECO +21.5 and +29.1 ps, and +9.6 and
+12.5 ps. ``--record`` rewrote the frozen rows of runs/signoff.csv, and the
ECO release runs matched the rows of lane ER7 and top ER5. ``make handoff``
wrote 64 files (3.4 GB) into both designs' folders under one manifest, and
``handoff-fault`` saw its check refuse three damaged copies. The excerpt is
``runs/excerpts/release-R4-signoff.txt``.
