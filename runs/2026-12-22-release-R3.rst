Release 1.0: make signoff from a clean checkout (R2, R3)
========================================================

Run R3 is ``make signoff`` in a clean clone of commit da584af, with its
build folder empty at the start, on 15 cores. It built the frozen lane and
top, the updated kit and the ECO of both levels, ran the sign-off command
whole on the frozen levels with ``--record`` (lane S8, top S12) and on the
ECO levels with ``--release`` (lane ER6, top ER4), and ran every own check
with its fault target. Each step passed, with exit code 0 (name, exit
code, minutes):

::

    lane-build             0  1
    top-build              0  11
    kit-update             0  1
    lane-eco               0  1
    lane-signoff           0  12
    top-eco                0  4
    scan-lane              0  1
    scan-lane-fault        0  1
    xcheck                 0  0
    xcheck-fault           0  1
    scan-top               0  1
    scan-top-fault         0  1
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

The whole runs went one at a time, each on seven cores, and the builds and
own checks ran beside them. The run took 2 h 9 min from start (16:17 UTC)
to end (18:26 UTC), and ``make signoff`` ended with its own pass line:

::

    signoff: every step passed (35 of 35)

R1 (``runs/2026-12-22-release.rst``) took 4 h 19 min on the 15 cores of an
earlier machine; the same steps took about half as long here.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Options
     - Cores, time
     - Verdict
   * - lane S8
     - ``vlsu_lane``
     - ``--record``
     - 7, 12 min
     - SIGNOFF PASS, 28 checks (not applicable: frozen, antenna, rebuilt, levels, faults, record)
   * - top S12
     - ``vlsu``
     - ``--record``
     - 7, 56 min
     - SIGNOFF PASS, 29 checks (not applicable: frozen, antenna, rebuilt, faults, record)
   * - lane ER6
     - ``vlsu_lane_eco``
     - ``--release``
     - 7, 11 min
     - SIGNOFF PASS, 30 checks (not applicable: antenna, rebuilt, levels, faults)
   * - top ER4
     - ``vlsu_eco``
     - ``--release``
     - 7, 49 min
     - SIGNOFF PASS, 31 checks (not applicable: antenna, rebuilt, faults)

The lock check compared the locked limits in ``signoff/`` with their
source in all four runs and passed. The release runs had the row
``aim:setup_margin`` in ``signoff/pending`` and gave SIGNOFF PASS. The
verdict lines of the four runs, the list of steps and the last line of
``make signoff`` are in ``excerpts/release-R3-signoff.txt``.

Figures
-------

Lane S8 and top S12 wrote their figures to ``runs/signoff.csv`` with
``--record``, and the file did not change, so every recorded figure of the
frozen levels equals R1's (lane S6, top S10). The release runs ER6 and ER4
compared their figures with the rows of that file that lane ES1 and top
ES1 recorded, and passed. Flat timing on the netlists and extraction of
S12 and lane S8, and on those of top ER4 and lane ER6, gave the same
figures as in R1; ``runs/flat-timing.csv`` and ``runs/flat-timing-eco.csv``
changed only in the commit that they name. The mutant scores are those of
R1: top 30 of 30 and 19 of 20, lane 26 of 30 and 18 of 20, with the same
survivors (top 108 of the control draw; lane 4, 8, 12, 28 of all and 91,
108 of the control draw). DRC left 184,015 markers in the frozen top and
184,653 in the ECO top, all in the 17 rules that stock blocks also break,
as in R1.

Run R2, stopped
---------------

R2 was ``make signoff`` in a clean clone of the same commit da584af,
started at 14:12 UTC. Its checkout had no copy of the locked limits'
source beside it, so the lock check of each run gave N/A (nothing
compared) instead of a pass: lane S7 gave SIGNOFF PASS with 27 checks, top
S11 with 28 and lane ER5 with 29, and every build and own check that had
ended passed. R2 was stopped at 15:25 UTC while top ER3 ran, so that the
release run compares the locked limits, and R3 was started in a clean
clone with that source in place. R2's frozen runs also left
``runs/signoff.csv`` unchanged. Its figures are not used.

Not covered
-----------

The margin of setup at SS stays as it was (frozen top +0.6 ps, ECO top
+6.4 ps, against the 20 ps aimed at for the kit update), and the lane's
mutants 4 and 108 still survive, as the README's open items say.
