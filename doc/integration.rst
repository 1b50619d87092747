Integration notes
=================

The unit is delivered as one hard block, ``vlsu``, that contains eight
copies of the hardened lane partition ``vlsu_lane``. You place it between
the core's L2 slice, on its north edge, and the eight arithmetic lanes,
along its south edge. Every port is described in the interface
specification, and the floorplan, clocking and budgets in the design plan.

You receive the frozen design and its kit-update ECO, and you integrate
the ECO (see The hand-off). Both levels of both designs give SIGNOFF PASS
in whole and release runs of the sign-off command, and what is still open
stands in the README. Both levels are routed to GDS,
and the views below are built from the routed databases.

Changes in release 1.2
----------------------

Release 1.2 keeps the block's outline, its pins with their positions and
order, and the lane partition of release 1.1, whose layout and views are
the same. The top's RTL mends seven faults at the ports, and the top is
laid out again.

- A stride of -64 moves one element a line, as every other stride of 64
  bytes or more does.
- A reset of either domain during a start's crossing no longer gives the
  next start the wrong answer, and no start or running stream goes on
  after a core reset of three ``clk`` edges or more.
- ``BUSY`` reads 0 for every stream during a core reset.
- A write to ``CONTROL`` or ``UNIT_STATUS`` that is neither a start nor a
  clear takes at most one wait state and ends OKAY, in a core reset too.
- CODE 6 refuses more stores that overlap an older stream. It refuses a
  store over a load of stride 0, a store whose stride has the older
  stream's sign and a larger magnitude, and a store ahead of an older
  store's next unwritten group, and it counts a load's four groups from
  its next untaken group (interface specification, Ordering). Some of the
  stores that these rules refuse hung in 1.1.
- CODE 6 no longer refuses close stores near either end of the address
  space.
- The top's timing models change at every port. Time your own paths
  against the 1.2 models.
- Each lane's clock is trimmed on the routed top, so the lanes' clock pins
  are no longer within a few picoseconds of each other. The top holds
  more hold buffers than in 1.1 (10,597 against 6,309 in the frozen
  design), most of them on the chaining outputs.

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

The hand-off
------------

``make handoff`` writes the hand-off to ``build/handoff``. It holds one
folder for each design, ``frozen`` and ``eco``, and one manifest,
``manifest.tsv``, that lists the files of both. Each folder holds the same
views for both levels, ``vlsu`` and ``vlsu_lane``. The target first brings
the frozen levels, the top's views and the ECO levels up to date. The
flow's stamps rebuild only a stage whose inputs have changed, so nothing is
rebuilt after a finished build. The files are then copied from the builds
and from the whole sign-off run of each level. The target fails when a
file or a sign-off report is missing, or when a report is not that of a
whole run, and it checks every file against the manifest after writing.

The hand-off is built, never committed. Build it from a checkout of the
release, after ``make signoff`` or after the four whole sign-off runs,
because ``make handoff`` does not start them.

Which design to integrate
~~~~~~~~~~~~~~~~~~~~~~~~~

Integrate the ECO design in ``eco``. It is built on the updated kit, so it
holds none of the banned cells and is timed with the higher wire
capacitance of M1 to M4, and both of its levels passed the release runs of
the sign-off command. The frozen design in ``frozen`` was signed off on the
kit before the update, and its timing models and parasitics rest on the
old wire capacitance. It is carried so that you can compare the two
designs and fall back to the frozen one. Both designs have the same
outline, pins and macro placements, so either fits the same place in your
floorplan.

Files of each design
~~~~~~~~~~~~~~~~~~~~

In the table, ``NAME`` stands for ``vlsu`` and for ``vlsu_lane``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.odb``, ``NAME.def``
     - The routed database and its DEF. The top's database holds the
       lane as an abstract. The ECO top's holds the frozen lane's, which
       has the outline and pins of the ECO lane's.
   * - ``NAME.gds``
     - The layout with the kit's cells. The top's GDS holds the lane's
       GDS in each lane. The SRAM cells are empty, because the kit's SRAM
       models have no layout.
   * - ``NAME.v``
     - The gate netlist of the level. The top's netlist holds module
       ``vlsu`` alone, so read ``vlsu_lane.v`` with it. The SRAMs are
       instances of the kit's SRAM masters.
   * - ``NAME.lef``
     - The abstract. The ECO's abstracts have the frozen outline and pins.
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - Timing models at SS, TT and FF, one session a corner and without
       the input drivers. The ECO's models are on the updated kit, and the
       ECO top's are built on the ECO lane's.
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - Parasitics at each corner from the level's sign-off run. Where that
       run has none, the file holds the flow's single extraction, and the
       manifest says so. Read a lane's file for each of ``u_lane0`` to
       ``u_lane7``. The kit has one set of extraction rules, so the three
       corners' files hold the same extraction.
   * - ``constraints/NAME.func.sdc``, ``constraints/NAME.shift.sdc``
     - The committed constraints of each mode that the level's sign-off
       run reads, with ``constraints/NAME.common.sdc``, which both source.
       Both folders hold the same files, because the ECO keeps the targets
       of the frozen design.
   * - ``signoff/NAME/report.json``
     - The report of the level's whole sign-off run, with its verdict, its
       figures and every check with its items.

Read the constraints from the design folder, because they source the
common file by its path under ``constraints``. They also source a Tcl file
of the sign-off command that sets the port budgets from the registers'
mean clock arrival, so they need that command. The ``eco`` folder also
holds ``constraints/routed/vlsu.func.sdc`` and
``constraints/routed/vlsu.shift.sdc``. These are the ECO top's constraints
as read on the routed top and written out with the port delays as plain
figures, for tools without that file. In ``func`` they leave the scan
enable free, as the timing models do.

The manifest
~~~~~~~~~~~~

The manifest has a row for each file of both folders.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``file``
     - The path under ``build/handoff``, such as ``eco/vlsu.gds``
   * - ``bytes``
     - The size in bytes
   * - ``sha256``
     - The SHA-256 of the file
   * - ``made by``
     - The make target and the run that made the file, with its log and
       the time that the log was written

A sign-off report's row also gives the verdict line of its run and says
whether it was a release run. A constraint file's row gives the commit
that it comes from. Where a sign-off run of the same design read a file
exactly as it was handed off, the row names that run. A DEF or GDS
without that mark was built after its run, and the run's verdict does not
cover it. ``make handoff`` prints this for the DEF and GDS of each level.

To check a copy of the hand-off, run
``python3 flow/handoff.py --verify PATH/manifest.tsv``. The check fails
when a file is missing or differs from its size or SHA-256, when a file
that the hand-off must hold has no row, and when a file in the folders is
not in the manifest. ``make handoff-fault`` sees it refuse three damaged
copies of the hand-off. One lacks a file, one lacks a file and its row,
and one has a changed sign-off report.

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
- The area in the ECO design's models (51,013 um2) is the area of the
  top's own cells.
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

.. list-table:: Static IR drop of the ECO design (lane ER10, top ER8)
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
     - 2.51%
     - 3%

.. list-table:: Power at TT with the ``func`` workload of the testbench
   :header-rows: 1

   * - Design
     - Release 1.1
     - Release 1.2
   * - Frozen, block with its lanes
     - 291.3 mW (top S14)
     - 291.7 mW (top S15)
   * - ECO, block with its lanes
     - 293.7 mW (top ER7)
     - 294.0 mW (top ER8)
   * - ECO, one lane
     - 30.4 mW (lane ER9)
     - 30.4 mW (lane ER10)

The SRAMs' power is what their Liberty states, so power and the drop
inside the lanes are estimates.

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
The top's ECO works from its own extraction, as the frozen top's repair
stage does. It takes out the hold buffers that paths under 25 ps of setup
can spare, keeping 8 ps of hold, swaps to SLVT the logic on the paths
under 25 ps of setup that have 12 ps of hold to give, keeping each cell's
footprint, and then repairs setup and hold aiming at 20 ps and 8 ps.

.. list-table:: Cells changed by the ECO (``make lane-eco``, ``make top-eco``)
   :header-rows: 1

   * - Level
     - Added
     - Removed
     - Resized
     - Moved
     - What changed
   * - ``vlsu_lane``
     - 114
     - 0
     - 30
     - 0
     - hold buffers added, cells resized by the repair
   * - ``vlsu``
     - 25
     - 7
     - 174
     - 0
     - buffers added on the nets from lane pins that came within 10% of
       the slew limit, cells swapped to SLVT, seven spare hold buffers
       taken out on paths into the range table and the store wakeup

Fill and tap cells are not counted. The lanes stay where they were, and
the ECO's sign-off configuration holds the top to the frozen ports, pins
and their order, the outline and the placement of the frozen cells, with
the removed hold buffers listed as exceptions.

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
asynchronous. ``rst_n`` may be asserted at any time, and ``clk`` must give
at least three rising edges while it is low. ``hresetn`` must be released
on an ``hclk`` edge, as AHB-Lite requires, and ``hclk`` must run for at
least one cycle while it is low.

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
