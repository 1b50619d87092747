Integration notes
=================

The unit is delivered as one hard block, ``vlsu``, that contains eight
copies of the hardened lane partition ``vlsu_lane``. You place it between
the core's L2 slice, on its north edge, and the eight arithmetic lanes,
along its south edge. Every port is described in the interface
specification, and the floorplan, clocking and budgets in the design plan.

The design is not signed off yet. Clock trees, routing and GDS are still
to come, so the hand-off views below are not all built.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Where it is built
     - State
   * - RTL
     - ``rtl/``, file list in ``designs/vlsu.json``
     - complete
   * - Constraints
     - ``constraints/vlsu.func.sdc`` and ``constraints/vlsu.shift.sdc``,
       both sourcing ``constraints/vlsu.common.sdc``
     - complete
   * - Synthesized netlist
     - ``make top-synth``, ``build/vlsu/synth/synth.v`` (lanes as black
       boxes) and ``make lane-synth``
     - built in CI
   * - Lane abstract and timing views
     - ``make lane-views``, ``build/vlsu_lane/views/``
     - from the routed lane and its SPEF, one session a corner; figures
       that rest on the SRAMs' typical-only views are estimates
   * - Routed databases, netlists, SPEF and GDS of both levels
     - ``make lane-finish``, ``make top-finish``, ``build/*/final.*``
     - built; the top's GDS holds the lanes' GDS
   * - Top-level LEF and Liberty for the chip
     - not yet
     - not built

Connecting the memory side
--------------------------

The L2 slice must return the read responses of one stream in request order
and may interleave streams freely. It must acknowledge a write only once a
later read of the same bytes returns the new data. The unit keeps its line
rate with a memory latency of up to 24 cycles. At a core reset the slice
must drop every outstanding request of the unit and answer none of them
afterwards: a late response is dropped by the unit and sets ``STALE``, but
it cannot be told apart from a response of a restarted stream.

Connecting the lanes
--------------------

Each arithmetic lane has one load and one store chaining port with a ready
bit per stream, so a lane can hold one stream and go on taking another. A
lane must offer the words of a store stream in the packing order of the
interface specification and mark the stream's last word with ``last``.

Clocks, resets and scan
-----------------------

Drive ``clk`` at up to 900 MHz and ``hclk`` at up to 400 MHz. The two are
asynchronous. ``rst_n`` may be asserted at any time. ``hresetn`` must be
released on an ``hclk`` edge, as AHB-Lite requires, and ``hclk`` must run
for at least one cycle while it is low.

In scan shift both clocks run at 100 MHz with ``scan_en`` high. The 70
chains are listed in the interface specification. Lane i's six chains
enter and leave on ``scan_in[6i+5:6i]`` and ``scan_out[6i+5:6i]``.

Budgets
-------

The unit is timed with these external delays, which your floorplan must
meet: 450 ps on the memory ports, 390 ps on the chaining ports and
1.25 ns on the AHB-Lite ports, each with a BUFx4 driver and a 10 fF load
(5 fF on the chaining ports). In ``shift`` every port has 3.0 ns. The
unit's share of the static IR drop is 3% per rail.
