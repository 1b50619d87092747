Top layout of the repaired RTL (T25)
====================================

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

Not run on T25: the other sign-off checks, flat timing, the ECO and the
project's own layout checks. The top needs its lanes' clock delays set
against the port reference, or an equal remedy, before a whole run. The
excerpt is ``runs/excerpts/t25-slack.txt``.
