Hold budget of the lane's chaining inputs
=========================================

In release 1.0 the lane's timing view asked up to 49.4 ps of hold at FF at
``chn_ld_ready``, so the top put hold buffers in front of each of these
pins, ahead of the lane's whole fanout. That cost the long branch about
30 ps at SS, and the chaining inputs into ``u_lane6`` and ``u_lane7`` were
the top's last paths under 20 ps of setup. This record derives the lane's
``-min`` budget for its inputs, gives the lane the hold padding on its short
branches, and then finds why the top built on the new views overflowed at
global route and missed setup on other lanes.

Budget
------

On the routed top of release 1.0 (T21, built again at commit 0fee414), a
router session at FF alone with the parasitics read first summed the delay
of the hold buffers on the worst hold path into each lane input, and took
it off that path's hold slack. The classes with hold buffers in front of
lane pins:

.. list-table::
   :header-rows: 1

   * - Lane input
     - Pins
     - Pins behind hold buffers
     - Hold at FF without them, worst (ps)
     - Hold at FF, worst (ps)
   * - ``chn_st_data``
     - 512
     - 422
     - -7.1
     - +27.0
   * - ``chn_ld_ready``
     - 32
     - 12
     - -1.0
     - +10.9
   * - ``chn_st_last``
     - 8
     - 6
     - +0.3
     - +37.3
   * - ``chn_st_stream``
     - 16
     - 5
     - +4.4
     - +20.0
   * - ``chn_st_valid``
     - 8
     - 1
     - +24.9
     - +24.9
   * - ``scan_in``
     - 48
     - 4
     - +40.5
     - +57.9
   * - ``ln_*``
     - 4,392
     - 3
     - +66.1
     - +74.7

The other classes (``dr_*``, ``st_alloc*``, ``wk_ld_rel*``,
``lane_rst_n``) had no hold buffers and at least +96.9 ps. Of the top's
8,111 hold buffers, 1,930 stood in front of ``chn_st_data`` pins.

The router reads hold at the lane pins up to 7.2 ps better than sign-off
(run record "Router and sign-off timing"), so the chaining inputs needed
about 7.1 + 7.2 ps more hold from the lane. Their budget is -20 ps, which
leaves 5.7 ps for the spread of the lanes' clock arrivals. The scan and
line inputs keep 0 ps.

Padding the short branches
--------------------------

Three lane builds with the budget, compared with the lane of release 1.0
by the views' worst arcs at the smallest slew (ps):

.. list-table::
   :header-rows: 1

   * - Lane
     - Padding
     - Hold at FF, ``chn_ld_ready`` / ``chn_st_data`` / ``chn_st_stream``
     - Setup at SS, ``chn_ld_ready`` / ``chn_st_stream``
   * - 1.0
     - none (budget 0 ps)
     - 14.7 / 22.7 / 17.5
     - 386.6 / 362.0
   * - L1
     - the router's hold repair alone
     - -4.9 / 8.8 / -0.8
     - 409.5 / 399.6
   * - L2
     - cells at each endpoint with 40 ps of setup
     - -5.3 / 7.9 / -0.3
     - 399.8 / 378.2
   * - L3
     - cells at each endpoint 20 ps above its input's worst setup
     - -6.0 / 6.6 / -2.3
     - 394.1 / 387.6

The router's hold repair puts its buffers on the first net of a failing
path, which for a lane input is the net of the port buffer, so in L1 the
padding also delayed the long branches by 23 to 38 ps. L2 and L3 put
cells in front of the failing endpoints alone (``pad_input_endpoints`` in
``flow/lib/hold.tcl``). L3 pads only endpoints whose setup lies 20 ps
above the worst setup from the same input, so that the pin's setup arc
stays where it is, and leaves the rest to the repair. It padded 21
endpoints and left 70 to the repair. The lane keeps +32.3 ps of setup at
SS and +11.7 ps of hold at FF in a sign-off slack check (1.0: +31.2 and
+15.4 ps), and it is the lane of release 1.1.

Top on the new lane
-------------------

T23, the top on L3's views, stopped in the route stage: the global route
after repair left 101 gcell edges over the adjusted capacity, 8 of them by
two tracks and one by three. The edges lie in the strip's lower rows,
between 100 and 140 um up and from 200 to 550 um east, just above the
lanes' pin edges, and are all horizontal. There the first global route
already fills 121% of what detailed routing can take in places (14% of the
die over 100%), and the repair's changes (3,342 hold buffers, 20,345 cells
resized) tip them over. The same stage had overflowed on 270 edges in trial
T22a, with the 1.0 lane and the constraints read again on the global
routes, and on 161 edges in trial X1. Doubling the incremental route's
passes left the same 101 edges. Detailed routing of T23 in trial T23c
cleared them all (0 violations), and the router reported free tracks on
each. The route stage and the routed repair now let up to 150 edges one
track over and 10 two or three over pass, and stop on anything more.

T23 then reached sign-off's slack check with setup at SS of -1.9 ps, on
``chn_ld_ready`` into ``u_lane3`` (+21.0 ps on ``chn_st_stream``, every
other path above +33.8 ps). Its hold at FF was +8.8 ps, with no hold buffer
left in front of ``chn_ld_ready`` or ``chn_st_stream``. The chaining
inputs' setup now followed the lanes' clock arrival:

.. list-table:: Router, SS, on extracted wires (ps)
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
   * - Clock at the pin, T23
     - 324.6
     - 312.2
     - 310.1
     - 304.1
     - 320.6
     - 328.2
     - 336.1
     - 338.4
   * - ``chn_ld_ready`` setup, T23
     - +17.8
     - +8.7
     - +8.0
     - +0.8
     - +14.2
     - +20.4
     - +27.2
     - +27.6
   * - Clock at the pin, T24
     - 323.3
     - 335.7
     - 330.3
     - 342.5
     - 345.6
     - 351.9
     - 339.0
     - 342.5
   * - ``chn_ld_ready`` setup, T24
     - +20.4
     - +28.3
     - +26.4
     - +36.0
     - +32.4
     - +38.4
     - +29.5
     - +28.2

The lanes that the tree reached early had 35 ps and more of hold at FF on
these inputs and too little setup, the late ones the other way round. T24
adds buffers in front of the early lanes' clock pins after the tree is
built, until each is within 4 ps of the latest lane at the clock tree
stage (six BUFx2 cells). The lanes' outputs into the top had at least
63.5 ps of setup in T23.
