Top-level placement
===================

The top was placed four times on the lane's views, at the real clock, with
the lanes in one row at R0 and the strip north of them.

T1 missed setup by 77 ps (TNS -5,973 ps). The worst paths ran from the
stream table's stride registers into the range-tag table's candidate range
(``stream_table.stride`` to ``candidate_high``). Its twelve core scan chains
held 1,005 flops each, over the limit of 600.

T2 came after the RTL's write path and range-tag changes, the new
``hresetn`` constraint and twenty core chains. It missed by 13 ps, on the
stride register into the cursor's group count (``stream_table.stride[0]``
to ``g_cursor[0].count``), and its chains held 603 flops. T3 placed the
same netlist again and met timing with 29 ps to spare, so about 40 ps of
the slack comes from the placer's spread between runs, not from the design.

T4 is the RTL of commit 4ea3d2d, whose write tag pool is a bitmap rather
than a FIFO, about 390 flops fewer. It meets timing on both clocks:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - Worst, ``clk``
     - +47.9
   * - Worst, ``hclk``
     - +494.4
   * - Read line broadcast to the lanes
     - +203.8
   * - ``wk_ld_rel`` release to the lanes
     - +58.1
   * - Lanes' ``wk_*_done`` into the hold vector
     - +101.8
   * - Drain control to the lanes
     - +149.1
   * - Lanes' ``dr_data`` into the write queue (store merge)
     - +170.2

T5 placed the RTL of commit babf768, which only passes the lane scan
chains through to the top's outputs. It met timing with 2.8 ps to spare,
45 ps below T4 on an unchanged core: the placer's spread again. The worst
paths are the cursor's 48-bit address step (``u_stream_table.stride`` to
``g_cursor[1].u_cursor.address``, +2.8 ps) and the range-tag table's
footprint arithmetic (+17.0 ps). Its named
paths: ``wk_ld_rel`` +48.8 ps, ``wk_*_done`` +73.3 ps, read line +167.9
ps, drain control +147.3 ps, store merge +104.0 ps. This margin is too
thin to carry into clock-tree and routing runs, so the cursor's address
step is the first path to shorten.

The die is 851.0 x 171.5 um (5.0:1), the channels between lanes are 10.26
um and the strip is 68.3 um high. The 20 core chains hold at most 583
flops and the two AHB chains 291. The SLVT share is 13.0%.

The routing estimate puts the top 5% of the strip's bins at 1.65 horizontal
and 1.16 vertical, so the strip is over capacity horizontally. Global
routing has not been run; it is the next risk to read (review R11).
