Integration notes
=================

The unit is delivered as one hard block, ``vlsu``, that contains eight
copies of the hardened lane partition ``vlsu_lane``. You place it between
the core's L2 slice, on its north edge, and the eight arithmetic lanes,
along its south edge. Every port is described in the interface
specification, and the floorplan, clocking and budgets in the design plan.

You receive the kit-update ECO of the frozen design. Both of its levels
give SIGNOFF PASS in whole and release runs of the sign-off command, and
what is still open stands in the README. Both levels are routed to GDS,
and the views below are built from the routed databases.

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

Hand-off views of the ECO design
--------------------------------

``make handoff`` writes the views of the ECO design to ``build/handoff``.
It copies them from the ECO builds and the ECO sign-off runs, and fails
when a source is missing.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vlsu.gds``
     - The ECO top's layout with the kit's cells and the ECO lane's layout
       in each lane. The SRAM cells are empty, because the kit's SRAM
       models have no layout.
   * - ``vlsu.lef``
     - The abstract of the ECO top. Its outline and pins are those of the
       frozen top.
   * - ``vlsu_slow.lib``, ``vlsu_typical.lib``, ``vlsu_fast.lib``
     - Timing models at SS, TT and FF on the updated kit and the ECO lane's
       views, one session a corner and without the input drivers, as for
       the frozen top.
   * - ``vlsu.v``
     - The gate netlist of both levels, module ``vlsu_lane`` first and then
       ``vlsu``. The SRAMs are instances of the kit's SRAM masters.
   * - ``vlsu_SS.spef``, ``vlsu_TT.spef``, ``vlsu_FF.spef`` and the same
       for ``vlsu_lane``
     - Parasitics of each level at each corner, from the ECO sign-off run
       of that level. Where that run has none, the file holds the flow's
       single extraction with the updated rules, and the manifest says so.
       Read a lane's file for each of ``u_lane0`` to ``u_lane7``. The kit
       has one set of extraction rules, so the three corners' files hold
       the same extraction.
   * - ``vlsu.func.sdc``, ``vlsu.shift.sdc``
     - The constraints of each mode as read on the routed ECO top, written
       out with the port delays as plain figures. In ``func`` the scan
       enable is left free, as in the timing models.
   * - ``manifest.tsv``
     - Every file above with its size in bytes, its SHA-256 and the run
       that made it, and for the GDS and the netlists the sign-off run that
       judged that very file. ``make handoff`` checks each entry after
       writing, and fails when a file is missing or differs.

None of these files is kept in the repository. The manifest names the
verdict of each ECO sign-off run, so you can see whether the views come
from a signed-off design.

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

Power and IR drop
-----------------

Connect ``VDD`` and ``VSS`` to the block's M9 straps, 39 shapes of
``VDD`` and 40 of ``VSS``. The static drop below was computed with ideal
supplies on all of them, so your grid's own drop to those straps comes on
top. Each lane's drop is measured at its own M6 pins, and the top's at the
worst lane's supply node, so the two add up.

.. list-table:: Static IR drop of the ECO design (lane ES1, top ES1)
   :header-rows: 1

   * - Rail
     - Lane
     - Top, at the worst lane
     - Sum
     - Limit
   * - ``VDD``
     - 0.55% (3.85 mV)
     - 1.83% (12.8 mV, ``u_lane6``)
     - 2.38%
     - 3%
   * - ``VSS``
     - 0.55% (3.88 mV)
     - 1.95% (13.7 mV, ``u_lane7``)
     - 2.50%
     - 3%

The block draws 293.9 mW at TT with the ``func`` workload of the
testbench, 30.3 mW of it in each lane. The SRAMs' power is what their
Liberty states, so power and the drop inside the lanes are estimates.

The kit update ECO
------------------

After the frozen design, the kit was updated. The smallest SLVT XOR2 and
XNOR2 cells and every AO333 and OA333 cell are banned, and the wire
capacitance of M1 to M4 is 10% higher. The ECO has the same targets on the
updated kit and makes no new layout. It starts from the frozen routed
database of each level and keeps the outline, the pins, the lanes' and the
SRAMs' placements and the routing of the nets it does not change. The
RTL is not changed, so the ECO carries no patch.

At each level the ECO runs in two sessions. The first opens the frozen
database with the kit it was built with, and replaces each banned cell by
its slack. An XOR2 or XNOR2 with 20 ps of setup slack or more at its output
takes the LVT cell of the same footprint, a tighter one the SLVT x2 cell,
and an AO333 or OA333 is split into a 33 cell and a 31 cell. The second
session reads the updated Liberty and layer RC, extracts the frozen wires
with the updated rules and repairs on them with the unchanged cells held
in place. It then routes the changes, fills the rows and writes the GDS and
the views. The top reads the ECO lane's timing views, and its database
keeps the frozen lane abstract, so ``make top-eco`` first checks that the
ECO lane's abstract has the frozen outline and pins.

Neither frozen level contains a banned cell, so the swap leaves both
netlists as they are. The changes come from the higher wire capacitance.
At the top, sign-off reads long register paths up to 30 ps slower than
the router does on the same wires, so the top's ECO swaps to SLVT the
logic on the worst path to each endpoint that the frozen top's sign-off
run passed by less than 20 ps at SS, keeping each cell's footprint. The
updated lane's slow view asks up to 7 ps more setup at its chaining pins,
and the chaining inputs into ``u_lane4`` then missed setup at SS in a first
ECO. Their hold buffers are taken out where the first ECO's sign-off run
shows the hold at FF to spare them (four buffers). Both lists of endpoints
are kept in ``eco/``.

.. list-table:: Cells changed by the ECO (``make lane-eco``, ``make top-eco``)
   :header-rows: 1

   * - Level
     - Added
     - Removed
     - Resized
     - Moved
     - What changed
   * - ``vlsu_lane``
     - 82
     - 0
     - 27
     - 0
     - hold buffers added, cells resized by the repair
   * - ``vlsu``
     - 31
     - 4
     - 210
     - 0
     - buffers added on the nets from lane pins that came within 10% of
       the slew limit, cells swapped to SLVT, hold buffers taken out on
       the chaining inputs into ``u_lane4``

Fill and tap cells are not counted. The lanes stay where they were, and
the ECO's sign-off configuration holds the top to the frozen ports, pins
and their order, the outline and the placement of the frozen cells, with
the four removed hold buffers listed as exceptions.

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
