Top layout of the repaired RTL (T25 to T27, E5)
===============================================

The RTL changed after release 1.1 to mend seven faults at the ports (see
the design plan, RTL freeze). Only the top's RTL changed: the lane's
synthesis, layout and views came out the same, its DEF byte for byte equal
to the lane of run R5. Run T25 takes the top of commit f117d98 (the RTL
of this change, unchanged since) through the whole flow to GDS and views
on those lane views, with ``make top-finish top-views`` in 7 minutes, and
then runs the sign-off command's slack check alone on it.

The router closes at -1.6 ps at SS (-3.1 ps in all), against +18.0 ps on
1.1's top T24, and the sign-off check misses by 3.4 ps on four chaining
inputs:

::

    fail setup/func/SS: -0.003377 ns (at least 0), chn_ld_ready[4] to u_lane1/chn_ld_ready[0]; 4 of 30328 endpoints miss, by 0.008272 ns in all
    figures: period_ns=1.111 setup_slack_ns=-0.003377 hold_slack_ns=0.008486

The four endpoints are ``chn_ld_ready`` bits 4, 7, 12 and 15 into
``u_lane1`` and ``u_lane3``. Their data path is the same as in T24 (an
input buffer, 20 ps), so the loss is in the clocks. The port budgets count
from the top register nearest the mean clock arrival of the top's own
registers, and that reference arrives 26 ps later at SS in the router's
view than in T24 (514.3 against 488.6 ps), while the lanes' clock pins
arrive 8 ps later (292.5 against 284.7 ps). The tree of the changed top
therefore moved its own registers later against the lanes, and the
lanes' clock delay buffers, which follow the latest lane and not the
reference, did not follow.

.. list-table:: Top, router at the finish stage and sign-off at SS (ps)
   :header-rows: 1

   * - Run
     - Router setup
     - Sign-off setup
     - Hold (FF, sign-off)
     - Area, utilization
   * - T24 (1.1)
     - +18.0
     - +21.2
     - +7.3
     - 83,911 um², 59%
   * - T25
     - -1.6
     - -3.4
     - +8.5
     - 84,362 um², 60%

The excerpt is ``runs/excerpts/t25-slack.txt``.

The lanes' windows
------------------

On T25's routed wires the lanes' clock pins spread over 43 ps at SS
(333.8 to 376.7 ps), against 20 ps on the placement estimates that the
tree's alignment used. The router's worst setup and hold of each lane's
inputs show where each lane sits in its window:

.. list-table:: T25, router at the finish stage, each lane's inputs (ps)
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Setup at SS
     - +5.6
     - +0.2
     - +2.3
     - -1.6
     - +23.3
     - +8.5
     - +10.2
     - +9.6
   * - Hold at FF
     - +30.8
     - +41.8
     - +34.2
     - +36.0
     - +9.6
     - +21.0
     - +22.8
     - +18.0

Setup and hold add up to 28 to 42 ps a lane, against 37 to 57 ps on T24.
That fits the deeper reference register, whose added latency counts more
at SS than at FF.
Every lane but u_lane4 had setup to gain from a later clock. A lane's
window is set only by its clock pin, since its inputs come from the ports
through one buffer, so the fix is a trim of each lane's clock on routed
wires (design plan, Clocks, resets and test). The routed repair stage adds
buffers at the lanes' clock pins, choosing the cell that best balances the
inputs' setup against 20 ps and their hold against 12 ps, while the
outputs keep 10 ps.

T26 and T27
-----------

In T26 the trim added eight buffers (BUFx2 to BUFx16f) in front of seven
lanes, and u_lane4 kept its clock. The router closed at +20.6 ps and the
sign-off slack check passed with +17.1 ps of setup and +5.5 ps of hold.
The kit-update ECO of T26 then took 221 spare hold buffers off the
chaining outputs, whose setup the updated kit lowers, and moved three
frozen cells. T27 takes spare hold buffers out up to 40 ps of setup
between the trim's two passes (1,581 against 720), and its own timing
stays within 0.3 ps of T26's. Its ECO E5 holds the unchanged cells through the routed
repair as well, and takes out seven hold buffers, which
``signoff/vlsu_eco.toml`` excuses by name.

.. list-table:: Top, router at the finish stage and sign-off slack check (ps)
   :header-rows: 1

   * - Run
     - Router setup
     - Sign-off setup (SS)
     - Sign-off hold (FF)
     - Area, utilization
   * - T24 (1.1)
     - +18.0
     - +21.2
     - +7.3
     - 83,911 um², 59%
   * - T25
     - -1.6
     - -3.4
     - +8.5
     - 84,362 um², 60%
   * - T27
     - +20.6
     - +16.8
     - +5.6
     - 84,222 um², 60%
   * - E5, ECO of T27
     - +15.1
     - +11.6
     - +8.2
     - 25 added, 7 removed, 174 resized, none moved

T27's worst setup is ``chn_ld_ready[24]`` into u_lane6 and its worst hold
``chn_st_data[491]`` into u_lane7, so the repaired top misses the 20 ps
that release 1.1 aimed at by 3.2 ps. The trim's smallest step is about
11 ps of setup for 8 ps of hold, and u_lane6 and u_lane7 have no whole
step left. The frozen and ECO top keep 10,597 and 10,590 hold buffers,
against 6,309 in T24, most of them on the chaining outputs from the route
stage's repair on global routes. The excerpt is
``runs/excerpts/t27-slack.txt``. The whole sign-off runs of T27 and E5 are
recorded with release run R6.
