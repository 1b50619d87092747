Top-level clock tree and first global route
===========================================

The top was taken from placement through its clock tree to a first global
route on the routed lane's views. It did not reach detailed routing: the
strip runs out of routing tracks, and the detours cost the long buses far
more than a cycle allows.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - WNS / TNS (ps)
     - Hold (ps)
     - Global-route overflow
   * - T6
     - clock-gate copies, SLVT clock tree
     - clock tree
     - -2.7 / -3.3
     - +5.4
     - 483 tracks on 464 edges (trial route)
   * - T7
     - blockages on the channels and under the lanes
     - clock tree
     - -70.2 / -1,513
     - +6.6
     - not routed
   * - T8
     - channels 11.6 um, die 862.7 x 171.45 um
     - global route
     - -172.6 / -2,159 (tree)
     - +7.3
     - 1,252 nets on 1,146 tracks between ``u_lane3`` and ``u_lane4``
   * - T9
     - blockages on the channels only
     - global route
     - +0.1 / 0 (tree), -485.1 / -566,929 (global route)
     - +5.7 (tree)
     - 7 edges; 177 after repair

The clk tree of T9 has 11,666 sinks, 780 SLVT buffers and 387 copies of
the 17 clock gates, with 322 to 502 ps of latency and registers 90 ps
apart. The hclk tree has 584 sinks and 1 ps of skew. An earlier setup miss
on ``chn_ld_ready`` into the lanes came from the 5% derate on 570 ps of
clock latency, which exceeded the 20 ps between the unit's and the lane's
chaining budgets; the shorter tree cleared it.

At the first global route of T9 the worst paths are:

.. code-block:: text

   line broadcast, u_lane7/ln_stride[1]              -485 ps
   line broadcast, u_lane0/ln_data[228]              -359 ps
   store merge, u_write_path.g_entry[*].data_q[229]  -344 ps
   chn_st_ready[28] against the raw reset bound      -108 ps

The cause is the strip's height. The plan derives 57 um from 1,238 wires
at the busiest cut. The route guides show up to 2,792 distinct nets
crossing one vertical cut (840 at x = 50 um, 2,440 at 250 um, 2,792 at
350 um, 2,300 at 700 um), 2.3 times the plan's count, against 4,247 raw
tracks on M2, M4 and M6 in the 66 um strip before power and derating. The
busiest horizontal bins, at 78 to 81% of all tracks, lie in the strip's
bottom rows just above the lanes (``pictures/vlsu_congestion.png``,
from ``make top-congestion``).

Trials at placement and global route: a strip of 88 um (4.40:1) placed
with +68 ps and routed with 99 edges over, and after a tree and repair
still missed by 127 ps; a strip of 72 um (4.80:1) left 21 edges over and
missed by 126 ps after repair. A taller strip alone does not close the top
within the 5:1 outline. The next step is a decision on the strip: either
fewer wires along it (registering the broadcast and merge buses once
halfway, which the 11-cycle latency leaves room for on the store side but
not the load side), or a taller strip with the outline's aspect changed.

The SLVT share rose to 28.7% at the tree stage, against the limit of 25%,
mostly from repair. Nothing here was detail-routed, so there is no DRC
count, GDS or top sign-off run. One route log, ``route.log``, mixes two
overlapping runs and was not used for these figures.
