Runs
====

Each row is one run of the flow at the SS corner (0.63 V, 100 C) with 5%
OCV and the clock uncertainty of the limits. Placement runs use ideal
clocks, so their hold figures are only a first look. A run that decided
something has its own record, linked in the last column. Areas are the
placed standard-cell and macro area inside the core; figures that rest on
the SRAM macros' abstract, typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk (ps)
     - TNS clk (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area, utilization
     - Record
   * - lane P1
     - ab0d25a
     - placement
     - +53.0
     - 0
     - +20.5
     - 0.099 (placer)
     - not routed
     - 4,601 um², 57%
     - `first synthesis <2026-12-20-first-synthesis.rst>`_
   * - lane C1
     - a3c158b
     - clock tree
     - +7.8
     - 0
     - +10.0
     - none
     - not routed
     - 4,742 um², 58%
     - `lane sign-off <2026-12-20-lane-signoff.rst>`_
   * - lane R1
     - a3c158b
     - detailed route
     - +19.2
     - 0
     - +9.9
     - 0 edges
     - 0
     - 4,776 um², 59%
     - `lane sign-off <2026-12-20-lane-signoff.rst>`_
   * - lane S2
     - 0fffb7d
     - sign-off, SIGNOFF PASS
     - +27.9
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 2,971 um² cells, 58.9%
     - `lane sign-off <2026-12-20-lane-signoff.rst>`_
   * - lane S3
     - 8683820
     - sign-off, SIGNOFF PASS
     - +31.2
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 3,043 um² cells, 59.7%
     - `lane sign-off <2026-12-20-lane-signoff.rst>`_
   * - lane S4
     - f2c63a3
     - sign-off, SIGNOFF PASS, on the lane built again from an empty build folder
     - +31.2
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 3,043 um² cells, 59.7%
     - `top sign-off <2026-12-21-top-signoff.rst>`_
   * - top T1
     - before 4ea3d2d
     - placement
     - -76.7
     - -5,972.8
     - not read
     - not read
     - not routed
     - not read
     - `top placement <2026-12-20-top-placement.rst>`_
   * - top T2
     - before 4ea3d2d
     - placement
     - -13.0
     - -43.8
     - +21.1
     - not read
     - not routed
     - not read
     - `top placement <2026-12-20-top-placement.rst>`_
   * - top T3
     - before 4ea3d2d
     - placement
     - +29.1
     - 0
     - +20.9
     - not read
     - not routed
     - not read
     - `top placement <2026-12-20-top-placement.rst>`_
   * - top T4
     - ab0d25a
     - placement
     - +47.9
     - 0
     - +21.2
     - 0.099 (placer)
     - not routed
     - 82,591 um², 58%
     - `top placement <2026-12-20-top-placement.rst>`_
   * - top T5
     - babf768
     - placement
     - +2.8
     - 0
     - +21.2
     - 0.100 (placer)
     - not routed
     - 82,959 um², 59%
     - `top placement <2026-12-20-top-placement.rst>`_
   * - top T9
     - 4f139b2
     - global route, stopped
     - -485.1
     - -566,929
     - +5.7 (tree)
     - 7 edges, 177 after repair
     - not routed
     - 84,749 um², 97,561 cells
     - `top route <2026-12-20-top-route.rst>`_
   * - top T10
     - 09fc1ad
     - clock tree
     - -260.4
     - -4,171
     - +10.0
     - 15 edges (first global route)
     - not routed
     - 82,403 um², 58%
     - `top strip <2026-12-20-top-strip.rst>`_
   * - top T11
     - 1e393dc
     - global route (trial)
     - -156.5
     - -2,476
     - +10.4
     - 9 edges, 126 after repair
     - not routed
     - 84,270 um², 60%
     - `top strip <2026-12-20-top-strip.rst>`_
   * - top T12
     - 1e393dc
     - global route (trial)
     - -137.3
     - -1,916
     - +1.2
     - 19 edges, 174 after repair
     - not routed
     - 83,876 um², 57%
     - `top strip <2026-12-20-top-strip.rst>`_
   * - top T13
     - 1e393dc
     - global route (trial)
     - -73.3
     - -5,083
     - +1.7
     - 1,775 edges, 1,720 after repair
     - not routed
     - 84,744 um², 60%
     - `top strip <2026-12-20-top-strip.rst>`_
   * - top T14
     - 1e393dc
     - global route (trial)
     - -101.0
     - -2,361
     - +1.1
     - 13 edges, 154 after repair
     - not routed
     - 83,939 um², 59%
     - `top strip <2026-12-20-top-strip.rst>`_
   * - top T15
     - 8683820
     - global route (trial)
     - -54.1
     - -1,662
     - +2.5
     - 7 edges, 7 after repair
     - not routed
     - 83,651 um², 59%
     - `top strip <2026-12-20-top-strip.rst>`_
   * - top T16
     - 449ef32
     - GDS
     - +6.2
     - 0
     - +9.1
     - 7 edges one track over
     - 0
     - 83,652 um², 77,875 cells
     - `top sign-off <2026-12-21-top-signoff.rst>`_
   * - top S1
     - 1f2bb88
     - whole sign-off of T16, SIGNOFF FAIL
     - -11.6
     - -81
     - +7.7 (FF)
     - 7 edges one track over
     - 0 beyond the stock rules
     - 77,875 cells
     - `top sign-off <2026-12-21-top-signoff.rst>`_
   * - top T17
     - 0f6e4bf
     - GDS
     - +11.4
     - 0
     - +8.4
     - 8 edges one track over
     - 0
     - 83,658 um², 77,911 cells
     - `top sign-off <2026-12-21-top-signoff.rst>`_
   * - top S2
     - 0f6e4bf
     - sign-off of T17, four checks
     - +0.9
     - 0
     - +5.0 (FF)
     - not run
     - not run
     - 77,911 cells
     - `top sign-off <2026-12-21-top-signoff.rst>`_
   * - top S4
     - 84e8981
     - whole sign-off of T17, stopped after 4 h 17 min before its verdict: 21 passed, 9 not reported
     - +0.9
     - 0
     - +5.0 (FF)
     - not reported
     - 0 beyond the stock rules
     - 77,911 cells
     - `top sign-off <2026-12-21-top-signoff.rst>`_
   * - top T18
     - fae5a1c
     - GDS, T17 filled with decap cells
     - +11.4
     - 0
     - +8.4
     - 8 edges one track over
     - 0
     - 77,911 cells, 317,631 instances with fill
     - `top sign-off <2026-12-21-top-signoff.rst>`_
   * - top S5
     - 1753fd5
     - sign-off of T18, slack and electrical
     - +0.9
     - 0
     - +5.0 (FF)
     - not run
     - not run
     - 77,911 cells
     - `top sign-off <2026-12-21-top-signoff.rst>`_
   * - top S6
     - f2c63a3
     - whole sign-off of T18, built again from an empty build folder: SIGNOFF FAIL, 28 checks pass, ir fails (VDD 2.54% against 2.4%)
     - +0.9
     - 0
     - +5.0 (FF)
     - not judged
     - 0 beyond the stock blocks' rules
     - 77,911 cells
     - `top sign-off <2026-12-21-top-signoff.rst>`_
   * - top trial G1
     - f2c63a3 with M7 straps at 5.4 um (not committed)
     - GDS, and the ir check alone: VDD 1.73%, VSS 1.80%
     - -63.8
     - -336.6
     - +9.3
     - 3 edges one track over
     - 0
     - not counted
     - `top sign-off <2026-12-21-top-signoff.rst>`_
   * - top trial G2
     - f2c63a3 with M7 straps at 11.616 um over the lanes' middles (not committed)
     - GDS, and the ir check alone: VDD 1.81%, VSS 1.94%
     - -0.2
     - -0.2
     - +9.7
     - 1 edge one track over
     - 0
     - not counted
     - `top sign-off <2026-12-21-top-signoff.rst>`_
   * - top trial G3
     - f2c63a3 with the G2 grid and hold repair keeping 20 ps of setup at the clock tree (not committed)
     - global route, stopped: one edge three tracks over
     - -40.5
     - not read
     - not read
     - 4 edges, one of them three tracks over
     - not routed
     - not counted
     - `top closure <2026-12-21-top-closure.rst>`_
   * - top trial T19b
     - e0235b8's RTL with hold repair keeping 10 ps of setup at the clock tree (not committed)
     - global route, stopped
     - -221.6
     - -83,889
     - +2.4
     - 2 edges one track over
     - not routed
     - 85,711 um², 61%
     - `top closure <2026-12-21-top-closure.rst>`_
   * - lane S5
     - 6483b17 with e0235b8's RTL
     - whole sign-off of the lane built again from an empty build folder, SIGNOFF PASS
     - +31.2
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 3,043 um² cells, 59.7%
     - `top closure <2026-12-21-top-closure.rst>`_
   * - top T19
     - 44f60fa
     - GDS, built from an empty build folder
     - +7.2
     - 0
     - +5.4
     - 3 edges one track over
     - 0
     - 83,948 um², 81,346 cells
     - `top closure <2026-12-21-top-closure.rst>`_
   * - top S7
     - 44f60fa
     - whole sign-off of T19
     - -4.4
     - -16.8
     - +7.5 (FF)
     - 3 edges one track over
     - see the record
     - 81,346 cells
     - `top closure <2026-12-21-top-closure.rst>`_
   * - top T20
     - 31ace51 with the first removal rule
     - GDS, from T19's routed database, with SLVT on the 56 paths listed from S7
     - +2.4
     - 0
     - +4.2
     - 3 edges one track over
     - 0
     - 83,945 um²
     - `top closure <2026-12-21-top-closure.rst>`_
   * - top S7b
     - 31ace51 with the first removal rule
     - slack alone on T20: setup -10.8 ps on ``chn_ld_ready[24]``, -3.4 ps on ``replay_offset``
     - -10.8
     - not read
     - +11.1 (FF)
     - not run
     - not run
     - not counted
     - `top closure <2026-12-21-top-closure.rst>`_
   * - top T21
     - 31ace51
     - GDS, from T19's routed database
     - +5.9
     - 0
     - +1.5
     - 3 edges one track over
     - 0
     - 83,932 um², 81,185 cells
     - `top closure <2026-12-21-top-closure.rst>`_
   * - top S8
     - 26f075a
     - whole sign-off of T21, stopped after 43 minutes: 20 checks passed, ir failed only on a pending row read before its removal (VDD 1.82%, VSS 1.94%)
     - +0.6
     - 0
     - +3.7 (FF)
     - 3 edges one track over
     - not reached
     - 81,185 cells
     - `top closure <2026-12-21-top-closure.rst>`_
   * - top S9
     - 6a06112
     - whole sign-off of T21: SIGNOFF PASS
     - +0.6
     - 0
     - +3.7 (FF)
     - 3 edges one track over
     - 0 beyond the stock blocks' rules
     - 81,185 cells
     - `top closure <2026-12-21-top-closure.rst>`_
   * - lane E1
     - 88a93d6
     - ECO of lane S5's layout on the updated kit: GDS and views
     - +18.5
     - 0
     - not read
     - 0
     - 0
     - 21,943 cells
     - `kit-update ECO <2026-12-21-kit-eco.rst>`_
   * - lane ES1
     - 37b594a
     - whole sign-off of lane E1 with ``--record``: SIGNOFF PASS
     - +30.4
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 21,943 cells
     - `kit-update ECO <2026-12-21-kit-eco.rst>`_
   * - lane ER1
     - a1b623c
     - release run of lane E1: SIGNOFF PASS
     - +30.4
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 21,943 cells
     - `kit-update ECO <2026-12-21-kit-eco.rst>`_
   * - top E1
     - 37b594a
     - ECO of T21 on the updated kit and lane E1's views: GDS and views
     - +2.1
     - 0
     - +2.2
     - 0
     - 0
     - 81,216 cells
     - `kit-update ECO <2026-12-21-kit-eco.rst>`_
   * - top E1 slack
     - 37b594a
     - slack and electrical alone on E1: setup -6.4 ps at SS into ``u_lane4``
     - -6.4
     - -9.0
     - +3.4 (FF)
     - not run
     - not run
     - 81,216 cells
     - `kit-update ECO <2026-12-21-kit-eco.rst>`_
   * - top E2
     - 7c1b803
     - ECO with spare hold buffers taken out by the router's figures; one removed, stopped before its views
     - +2.3
     - 0
     - +2.1
     - 0
     - 0
     - not counted
     - `kit-update ECO <2026-12-21-kit-eco.rst>`_
   * - top E3
     - d0e242e
     - ECO with four hold buffers taken out by E1's sign-off figures: GDS and views
     - +10.8
     - 0
     - +1.8
     - 0
     - 0
     - 81,212 cells
     - `kit-update ECO <2026-12-21-kit-eco.rst>`_
   * - top E3 slack
     - d0e242e
     - slack, electrical and frozen alone on E3: frozen failed on the four removed buffers
     - +6.4
     - 0
     - +3.3 (FF)
     - not run
     - not run
     - 81,212 cells
     - `kit-update ECO <2026-12-21-kit-eco.rst>`_
   * - top ES1
     - 7c5d079
     - whole sign-off of E3 with ``--record``: SIGNOFF PASS
     - +6.4
     - 0
     - +3.3 (FF)
     - 0
     - 0 beyond the stock blocks' rules
     - 81,212 cells
     - `kit-update ECO <2026-12-21-kit-eco.rst>`_
   * - top ER1
     - 22edabb
     - release run of E3: SIGNOFF PASS
     - +6.4
     - 0
     - +3.3 (FF)
     - 0
     - 0 beyond the stock blocks' rules
     - 81,212 cells
     - `kit-update ECO <2026-12-21-kit-eco.rst>`_
   * - lane ER2
     - ff1c629
     - release run of lane E1 with the release's testbench: SIGNOFF PASS
     - +30.4
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 21,943 cells
     - `kit-update ECO <2026-12-21-kit-eco.rst>`_
   * - lane X1
     - 00ebcfb with an earlier ``-min`` on ``chn_ld_ready`` (not committed)
     - trial: the lane to its views, four threads a stage
     - not read
     - not read
     - view: 4.8 ps of hold at FF on ``chn_ld_ready[2]`` (39.9 in S5)
     - 0
     - not read
     - not read
     - `chaining hold trial <2026-12-22-chaining-hold-trial.rst>`_
   * - top X1
     - same
     - trial: the top on lane X1's views, stopped in its repair stage
     - -130.1 (global route)
     - not read
     - not read
     - 25 on 161 edges
     - not run
     - not read
     - `chaining hold trial <2026-12-22-chaining-hold-trial.rst>`_
   * - R1
     - 7a97686
     - ``make signoff`` from a clean checkout: all 35 steps passed, and the command ended with FAIL on its miscount of steps
     - in the rows that follow
     -
     -
     -
     -
     -
     - `release <2026-12-22-release.rst>`_
   * - lane S6
     - 7a97686
     - whole sign-off with ``--record`` in R1: SIGNOFF PASS
     - +31.2
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 3,043 um² cells, 59.7%
     - `release <2026-12-22-release.rst>`_
   * - top S10
     - 7a97686
     - whole sign-off with ``--record`` in R1: SIGNOFF PASS
     - +0.6
     - 0
     - +3.7 (FF)
     - 3 edges one track over
     - 0 beyond the stock blocks' rules
     - 81,185 cells
     - `release <2026-12-22-release.rst>`_
   * - lane ER3
     - 7a97686
     - release run of the ECO lane in R1: SIGNOFF PASS
     - +30.4
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 21,943 cells
     - `release <2026-12-22-release.rst>`_
   * - top ER2
     - 7a97686
     - release run of the ECO top in R1: SIGNOFF PASS
     - +6.4
     - 0
     - +3.3 (FF)
     - 0
     - 0 beyond the stock blocks' rules
     - 81,212 cells
     - `release <2026-12-22-release.rst>`_
   * - lane ER4
     - 7a97686 with the row ``aim:setup_margin`` in ``signoff/pending``
     - release run of lane E1: SIGNOFF PASS
     - +30.4
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 21,943 cells
     - `release <2026-12-22-release.rst>`_
   * - lane S7
     - da584af
     - whole sign-off with ``--record`` in R2, locked limits not compared: SIGNOFF PASS
     - +31.2
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 3,043 um² cells, 59.7%
     - `release R2 <2026-12-22-release-R3.rst>`_
   * - top S11
     - da584af
     - whole sign-off with ``--record`` in R2, locked limits not compared: SIGNOFF PASS
     - +0.6
     - 0
     - +3.7 (FF)
     - 3 edges one track over
     - 0 beyond the stock blocks' rules
     - 81,185 cells
     - `release R2 <2026-12-22-release-R3.rst>`_
   * - lane ER5
     - da584af
     - release run of the ECO lane in R2, locked limits not compared: SIGNOFF PASS
     - +30.4
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 21,943 cells
     - `release R2 <2026-12-22-release-R3.rst>`_
   * - top ER3
     - da584af
     - release run of the ECO top in R2: stopped
     - -
     - 0
     - -
     - -
     - -
     - -
     - `release R2 <2026-12-22-release-R3.rst>`_
   * - lane S8
     - da584af
     - whole sign-off with ``--record`` in R3: SIGNOFF PASS
     - +31.2
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 3,043 um² cells, 59.7%
     - `release R3 <2026-12-22-release-R3.rst>`_
   * - top S12
     - da584af
     - whole sign-off with ``--record`` in R3: SIGNOFF PASS
     - +0.6
     - 0
     - +3.7 (FF)
     - 3 edges one track over
     - 0 beyond the stock blocks' rules
     - 81,185 cells
     - `release R3 <2026-12-22-release-R3.rst>`_
   * - lane ER6
     - da584af
     - release run of the ECO lane in R3: SIGNOFF PASS
     - +30.4
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 21,943 cells
     - `release R3 <2026-12-22-release-R3.rst>`_
   * - top ER4
     - da584af
     - release run of the ECO top in R3: SIGNOFF PASS
     - +6.4
     - 0
     - +3.3 (FF)
     - 0
     - 0 beyond the stock blocks' rules
     - 81,212 cells
     - `release R3 <2026-12-22-release-R3.rst>`_
   * - top T21b
     - 0fee414
     - release 1.0's top built again, sign-off slack check alone
     - +0.6
     - 0
     - +3.7 (FF)
     - 3 edges one track over
     - -
     - 81,185 cells
     - `router and sign-off <2026-12-23-timing-correlation.rst>`_
   * - top T22a
     - a62985d, trial
     - route stage with the constraints read again on the global routes: stopped
     - -
     - -
     - -
     - 270 edges, 27 two over
     - -
     - -
     - `router and sign-off <2026-12-23-timing-correlation.rst>`_
   * - top T22
     - a62985d and the repair of 09f7d3b, 1.0 lane
     - finish, sign-off slack check alone
     - +11.5
     - 0
     - +1.8 (FF)
     - 3 edges one track over
     - -
     - 7,205 hold buffers
     - `router and sign-off <2026-12-23-timing-correlation.rst>`_
   * - lane L1
     - 09f7d3b, trial
     - lane with a -20 ps chaining hold budget, router's repair alone
     - +22.8 (router)
     - 0
     - +9.9 (router)
     - 0
     - 0
     - 4,877 um²
     - `chaining hold <2026-12-23-chaining-hold.rst>`_
   * - lane L2
     - 09f7d3b, trial
     - the same, padding at endpoints with 40 ps of setup
     - +19.8 (router)
     - 0
     - +12.1 (router)
     - 0
     - 0
     - 4,885 um²
     - `chaining hold <2026-12-23-chaining-hold.rst>`_
   * - lane L3
     - e64d211
     - padding 20 ps above the input's worst setup, sign-off slack check alone
     - +32.3
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 4,869 um²
     - `chaining hold <2026-12-23-chaining-hold.rst>`_
   * - top T23
     - e64d211
     - route stage: stopped on the global route after repair
     - -
     - -
     - -
     - 101 edges, 8 two or three over
     - -
     - -
     - `chaining hold <2026-12-23-chaining-hold.rst>`_
   * - top T23c
     - e64d211, trial
     - the same route stage let through to detailed routing
     - -
     - -
     - -
     - 101 edges
     - 0
     - -
     - `chaining hold <2026-12-23-chaining-hold.rst>`_
   * - top T23
     - e64d211 with 0d25281's overflow stop
     - finish, sign-off slack check alone
     - -1.9
     - -3.7
     - +8.8 (FF)
     - 101 edges
     - 0
     - 5,952 hold buffers
     - `chaining hold <2026-12-23-chaining-hold.rst>`_
   * - top T24
     - 0d25281
     - finish, sign-off slack check alone; flat timing +28.4 / +27.6 ps at SS
     - +21.2
     - 0
     - +7.3 (FF)
     - 3 edges one track over
     - 0
     - 6,309 hold buffers, 22.0% SLVT
     - `paths under 20 ps <2026-12-23-paths-under-20.rst>`_
   * - top T25
     - f117d98
     - finish, sign-off slack check alone, on the repaired RTL
     - -3.4
     - -8.3
     - +8.5 (FF)
     - 6 edges one track over
     - 0
     - 84,362 um², 60%
     - `repaired RTL <2026-12-23-repaired-rtl-layout.rst>`_
   * - top T26
     - 8769714
     - finish, sign-off slack check alone, with the lanes' clocks trimmed on routed wires
     - +17.1
     - 0
     - +5.5 (FF)
     - 6 edges one track over
     - 0
     - 84,298 um², 60%
     - `repaired RTL <2026-12-23-repaired-rtl-layout.rst>`_
   * - top T27
     - d1e9c6e
     - finish, sign-off slack check alone, with spare hold buffers taken out up to 40 ps of setup
     - +16.8
     - 0
     - +5.6 (FF)
     - 6 edges one track over
     - 0
     - 84,222 um², 60%
     - `repaired RTL <2026-12-23-repaired-rtl-layout.rst>`_
   * - top E5
     - 178d0d2
     - kit ECO of T27, sign-off frozen and slack checks alone
     - +11.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 25 added, 7 removed, 174 resized
     - `repaired RTL <2026-12-23-repaired-rtl-layout.rst>`_
   * - lane E4
     - 0d25281
     - kit ECO of L3, sign-off slack check alone
     - +30.4
     - 0
     - +18.4 (FF)
     - 0
     - 0
     - 114 added, 30 resized
     - `paths under 20 ps <2026-12-23-paths-under-20.rst>`_
   * - top E4
     - 0d25281
     - kit ECO of T24, sign-off slack check alone
     - +14.3
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 34 added, 2 removed, 166 resized
     - `paths under 20 ps <2026-12-23-paths-under-20.rst>`_
   * - lane ER7
     - ab67208 (layout of 0d25281)
     - whole sign-off of the ECO lane E4 with ``--record``: SIGNOFF PASS
     - +30.4
     - 0
     - +18.4 (FF)
     - 0
     - 0
     - 22,106 cells
     - `paths under 20 ps <2026-12-23-paths-under-20.rst>`_
   * - top ER5
     - ab67208 (layout of 0d25281)
     - whole sign-off of the ECO top E4 with ``--record``: SIGNOFF PASS
     - +14.3
     - 0
     - +9.6 (FF)
     - 0
     - 0 beyond the stock blocks' rules
     - 82,805 cells
     - `paths under 20 ps <2026-12-23-paths-under-20.rst>`_
   * - lane S9
     - 56b56a3
     - whole sign-off with ``--record`` in R4: SIGNOFF PASS
     - +32.3
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 21,992 cells
     - `release R4 <2026-12-23-release-R4.rst>`_
   * - top S13
     - 56b56a3
     - whole sign-off with ``--record`` in R4: SIGNOFF PASS
     - +21.2
     - 0
     - +7.3 (FF)
     - 3 edges one track over
     - 0 beyond the stock blocks' rules
     - 82,773 cells
     - `release R4 <2026-12-23-release-R4.rst>`_
   * - lane ER8
     - 56b56a3
     - release run of the ECO lane in R4: SIGNOFF PASS
     - +30.4
     - 0
     - +18.4 (FF)
     - 0
     - 0
     - 22,106 cells
     - `release R4 <2026-12-23-release-R4.rst>`_
   * - top ER6
     - 56b56a3
     - release run of the ECO top in R4: SIGNOFF PASS; the size checks of R4 failed on the script
     - +14.3
     - 0
     - +9.6 (FF)
     - 0
     - 0 beyond the stock blocks' rules
     - 82,805 cells
     - `release R4 <2026-12-23-release-R4.rst>`_
   * - lane S10
     - 5e0118e
     - whole sign-off with ``--record`` in R5: SIGNOFF PASS
     - +32.3
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 21,992 cells
     - `release R5 <2026-12-23-release-R5.rst>`_
   * - top S14
     - 5e0118e
     - whole sign-off with ``--record`` in R5: SIGNOFF PASS
     - +21.2
     - 0
     - +7.3 (FF)
     - 3 edges one track over
     - 0 beyond the stock blocks' rules
     - 82,773 cells
     - `release R5 <2026-12-23-release-R5.rst>`_
   * - lane ER9
     - 5e0118e
     - release run of the ECO lane in R5: SIGNOFF PASS
     - +30.4
     - 0
     - +18.4 (FF)
     - 0
     - 0
     - 22,106 cells
     - `release R5 <2026-12-23-release-R5.rst>`_
   * - top ER7
     - 5e0118e
     - release run of the ECO top in R5: SIGNOFF PASS; every step of R5 passed
     - +14.3
     - 0
     - +9.6 (FF)
     - 0
     - 0 beyond the stock blocks' rules
     - 82,805 cells
     - `release R5 <2026-12-23-release-R5.rst>`_
   * - lane S11
     - b69d015
     - whole sign-off with ``--record`` in R6: SIGNOFF PASS
     - +32.3
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 21,992 cells
     - `release R6 <2026-12-23-release-R6.rst>`_
   * - top S15
     - b69d015
     - whole sign-off with ``--record`` in R6: SIGNOFF PASS
     - +16.8
     - 0
     - +5.6 (FF)
     - 6 edges one track over
     - 0 beyond the stock blocks' rules
     - 84,139 cells
     - `release R6 <2026-12-23-release-R6.rst>`_
   * - lane ER10
     - b69d015
     - whole sign-off of the ECO lane with ``--record`` in R6: SIGNOFF PASS
     - +30.4
     - 0
     - +18.4 (FF)
     - 0
     - 0
     - 22,106 cells
     - `release R6 <2026-12-23-release-R6.rst>`_
   * - top ER8
     - b69d015
     - whole sign-off of the ECO top with ``--record`` in R6: SIGNOFF PASS; every step of R6 passed
     - +11.6
     - 0
     - +8.2 (FF)
     - 0
     - 0 beyond the stock blocks' rules
     - 84,157 cells
     - `release R6 <2026-12-23-release-R6.rst>`_
   * - lane ER11
     - b69d015
     - release run of the ECO lane after R6, on its build: SIGNOFF PASS
     - +30.4
     - 0
     - +18.4 (FF)
     - 0
     - 0
     - 22,106 cells
     - `release R6 <2026-12-23-release-R6.rst>`_
   * - top ER9
     - b69d015
     - release run of the ECO top after R6, on its build: SIGNOFF PASS
     - +11.6
     - 0
     - +8.2 (FF)
     - 0
     - 0 beyond the stock blocks' rules
     - 84,157 cells
     - `release R6 <2026-12-23-release-R6.rst>`_

The pictures in ``pictures/`` are generated by ``make pictures`` from the
routed databases of lane L3 and top T27, by ``make eco-pictures`` from lane
E4 and top E5, and by ``make top-congestion`` from the global route of T27,
and committed as made. R6 rebuilt these layouts byte for byte in DEF.
``excerpts/`` holds
the verdict lines of the sign-off runs, cut from their logs.
