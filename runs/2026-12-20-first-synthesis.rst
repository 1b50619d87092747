First synthesis and lane placement
==================================

The first synthesis of the full design, with every unit and all 32 SRAM
macros at size, gave these counts. The lane was synthesized on its own and
the top with the lane as a black box, so the top's figure is its own logic.
Placed counts leave out taps and the eight lanes' macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Registers
     - Placed cells
     - Plan
   * - ``vlsu_lane``, each
     - 16,693
     - 3,236
     - 19,121
     - 24,000
   * - ``vlsu``, own logic, ``TAG_ENTRIES`` = 16
     - 48,902
     - 12,242
     - 79,326
     - 18,000
   * - Total, 8 lanes and the top
     - 182,446
     - 38,130
     - 232,294
     - about 200,000 at synthesis, 210,000 placed

The top synthesized at other values of ``TAG_ENTRIES`` gave 48,286 cells at
12, 50,845 at 20 and 51,648 at 24. The whole accepted range moves the total
by about 3,400 cells, against a gap of 18,000 below the synthesis aim and
22,000 above the placed plan. At synthesis 24 comes nearest, once placed 12
does. Neither count is reached by any value, because the lane is smaller
than estimated and the top adds about 30,000 repeaters along the 850 um
strip at placement. ``TAG_ENTRIES`` stays at the planned 16, which keeps the
rate of overlapping strided streams that the plan was sized for. The size
is judged again as routed ``placed_cells``, after repair has settled.

The lane was placed at the real clock on a die of 94.3 x 94.5 um, with a
starting utilization of 53.9% and the four SRAMs at the west and east
edges. Placed, with scan flops and repair, it has 57% utilization and meets
timing at SS with 53 ps to spare.

.. code-block:: text

   worst slack max 52.96
   tns max 0.00
   worst slack min 20.48
   Design area 4601 um^2 57% utilization.

The SLVT share is 3.1% in the lane. The six chains hold 540 flops each, one
of them 536. Nothing here was routed: the routing estimate shows the top 5%
of the lane's bins at 0.96 horizontal and 0.99 vertical.
