Release 1.0: make signoff from a clean checkout (R1)
====================================================

Run R1 is ``make signoff`` in a clean clone of commit 7a97686, with its
build folder empty at the start, on 15 cores. It built the frozen lane and
top, the updated kit and the ECO of both levels, ran the sign-off command
whole on the frozen levels with ``--record`` (lane S6, top S10) and on the
ECO levels with ``--release`` (lane ER3, top ER2), and ran every own check
with its fault target. Each step passed, with exit code 0 (name, exit
code, minutes):

::

    lane-build             0  2
    top-build              0  21
    lane-signoff           0  21
    kit-update             0  1
    lane-eco               0  2
    top-eco                0  8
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
    top-signoff            0  114
    flat-timing            0  3
    flat-timing-fault      0  1
    size-check             0  1
    lane-eco-signoff       0  20
    top-eco-signoff        0  101
    eco-flat-timing        0  2
    eco-flat-timing-fault  0  1
    eco-size-check         0  1
    handoff                0  1
    handoff-fault          0  1

The whole runs went one at a time, each on seven cores, and the builds and
own checks ran beside them. The run took 4 h 19 min from start to end.

``make signoff`` still ended with FAIL. Its last check counted the lines
of the list against 36, a figure that had been taken from a count of the
script's lines and included one line of its own procedure:

::

    signoff: FAIL 35 steps ended, 36 expected
    make: *** [Makefile:61: signoff] Error 1

Commit 88b0d1b judges the list by name against all 35 steps, each of which
must end once with exit code 0. ``make signoff-tally`` gives ``signoff:
every step passed (35 of 35)`` on R1's list, and ``make
signoff-tally-fault`` sees the judgement refuse a copy of that list with
``handoff`` left out and ``xcheck`` failed. A run of ``make signoff`` that
ends in its own pass line has still to be made.

Same layouts
------------

R1 rebuilt the layouts that the earlier figures came from. The routed DEF,
netlist and SPEF of the frozen lane (S5), the frozen top (T21), the ECO
lane (E1) and the ECO top (E3) came out byte for byte the same. Their GDS
files have the same records, and differ only in the time stamps of the
library and of each cell (``BGNLIB`` and ``BGNSTR``).

Lane S6 and top S10 wrote their figures to ``runs/signoff.csv`` with
``--record``, and the file did not change. The figures of their
``report.json`` equal those of lane S5 and top S9 except the run times of
the simulations and the mutant scores. The lane's control draw rose from
85.0% to 90.0% (18 of 20) and the top's draw of all mutants from 96.7% to
100% (30 of 30), with the testbench's cases added after S5 and S9. The
figures of lane ER3 equal those of lane ER2. Flat timing on the netlists
and extraction of S10 and lane S6 gave the same figures as on S8
(``runs/flat-timing.csv``), and on those of top ER2 and lane ER3 the same
as on ES1 and lane ES1 (``runs/flat-timing-eco.csv``). The figures of top
ER2 equal those of top ER1.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Options
     - Cores, time
     - Verdict
   * - lane S6
     - ``vlsu_lane``
     - ``--record``
     - 7, 21 min
     - SIGNOFF PASS, 28 checks (not applicable: frozen, antenna, rebuilt, levels, faults, record)
   * - top S10
     - ``vlsu``
     - ``--record``
     - 7, 1 h 54 min
     - SIGNOFF PASS, 29 checks (not applicable: frozen, antenna, rebuilt, faults, record)
   * - lane ER3
     - ``vlsu_lane_eco``
     - ``--release``
     - 7, 20 min
     - SIGNOFF PASS, 30 checks (not applicable: antenna, rebuilt, levels, faults)
   * - top ER2
     - ``vlsu_eco``
     - ``--release``
     - 7, 1 h 41 min
     - SIGNOFF PASS, 31 checks (not applicable: antenna, rebuilt, faults)

The verdict lines of the four runs are in
``excerpts/release-R1-signoff.txt``. The top's runs take longer on seven
cores than S9 on eight (1 h 25 min), mostly in the constraint audit of
``func`` at SS, which ended after 86 minutes.

Pending row
-----------

After R1, ``signoff/pending`` got one row of the project's own,
``aim:setup_margin``, for the setup margin at SS that the top misses
against the 20 ps aimed at for the kit update. A row keyed by a
configuration's name must name one of its checks, and the command stopped
with SIGNOFF ERROR on ``vlsu_lane_eco:margin``. A key with another name is
the project's own. Lane ER4 is a release run of the ECO lane at commit
7a97686 with that row added, on the same layouts as R1, on six cores: it
gave SIGNOFF PASS with 30 checks, so the row opens nothing in a release
run.

Not covered
-----------

The release runs of the ECO compare their figures with the rows of
``runs/signoff.csv`` that lane ES1 and top ES1 recorded. R1 did not record
them again. The margin of setup at SS stays as it was (frozen top +0.6 ps,
ECO top +6.4 ps), and the lane's mutants 4 and 108 still survive.
