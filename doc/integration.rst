Integration notes
=================

The unit is delivered as one hard block, ``vlsu``, that contains eight
copies of the hardened lane partition ``vlsu_lane``. You place it between
the core's L2 slice, on its north edge, and the eight arithmetic lanes,
along its south edge. Every port is described in the interface
specification, and the floorplan, clocking and budgets in the design plan.

The design is not signed off yet: what is open stands in the README and
in ``signoff/pending``. Both levels are routed to GDS, and the views below
are built from the routed databases.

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
   * - Top-level abstract and timing views for the chip
     - ``make top-views``, ``build/vlsu/views/vlsu.lef`` and
       ``vlsu_slow.lib``, ``vlsu_typical.lib``, ``vlsu_fast.lib``
     - built from the routed top and its SPEF, with the lanes' views, one
       session a corner, from a copy of the ``func`` constraints without
       the input drivers; see below

The top-level views
-------------------

``vlsu.lef`` is the block's abstract: an outline of 851.04 x 171.45 um,
signal pins on M4 to M7 at the edges that the floorplan gives them, and
``VDD`` and ``VSS`` as straps on M9, which is where your grid joins the
block. The block uses M1 to M7 for signals and M8 and M9 for its supply.

The Liberty models time every signal pin against ``clk`` or ``hclk`` at the
slow, typical and fast corners, one model written per session, so that
the fast model holds the fast clock-to-output. They are written from the
``func`` constraints with ``scan_en`` left free, so scan paths are in
them too. Three things to know when you use them:

- The model writer leaves out exceptions that are given with ``-through``
  or ``-to``. Of the block's, that drops the setup cut to ``scan_out`` in
  ``func`` and the cuts of ``scan_en`` between the two clocks, which only
  makes those checks harder, and the bound to the lanes' reset pins,
  behind which the bound from ``rst_n`` still stands: ``rst_n`` has a
  setup arc against each clock and no hold arc.
- The input drivers are not in the models, so your own drivers are timed
  once; the output loads are yours as well.
- The area in the models (50,202 um2) is the area of the top's own cells.
  Use the outline above for the block's footprint (145,911 um2).

Timing through the SRAMs rests on their typical-only views, so those
figures are estimates at every corner.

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
