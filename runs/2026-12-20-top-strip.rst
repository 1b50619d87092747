Top strip: the running OR, the repair price and the wakeup's place
=====================================================================

The first global route of the top (T9) overflowed in the strip and missed
by 485 ps. These runs found three causes and took the top to a global
route at -54 ps with seven single-track edges over. Each trial after T10
started from a database of the flow and changed one script; its change
was committed with the figures below.

The running OR
--------------

The route guides of T9 were read net by net, tracing each net back
through its buffers to the cell that drives it. At x = 350 um, 1,829 of
the 2,839 nets that crossed belonged to the store merge: lane lines
(``dr_data``, ``dr_mask``) and 1,225 nets of unnamed OR logic. Synthesis
had rebuilt the running OR of the lanes' placed lines as a tree at the
middle of the strip, so each half's four 576-bit lines ran side by side,
the case of review finding R11. The partial ORs are now kept as nets
(commit 09fc1ad). In T10 the OR gates stand at the drop points, and the
busiest cut carries 2,131 nets against 2,839.

The repair price
----------------

T10's clock-tree stage ended at -260 ps on the store merge from
``u_lane0``. The repair had reached -50 ps and then sized the path's
repeaters down for area (``BUFx2`` in RVT and LVT, 70 to 95 ps each),
because the router's default price of area stopped it::

   The worst path runs from u_lane0/clk to
   u_write_path.g_entry\[4\].data_q\[437\]$_DFF_P_/D, with slack -260.361.

With area priced at 20% for 1% of the period and the ends within reach
closed (T11, ``tools/pnr_settings.tcl``), the tree stage ended at +4.7 ps
with 12.8% SLVT. The router's high effort reached the same slack at 26.0%
SLVT, over the limit, and was not taken.

The wakeup's place
------------------

T11's global route missed by 156 ps, all on the release from
``u_load_wakeup`` to ``u_lane0``. The placer had put the load wakeup's
registers at x = 679 to 763 um (10th to 90th percentile), over
``u_lane6``, 610 um from ``u_lane0``; the plan puts it at the middle
(425 um). The strip's height was not the cause: a strip 20 rows taller
(T12, 71.55 um, 4.81:1) missed by 137 ps on the same path and left 174
edges over after repair.

Guides for the placer came next. A fence round the registers alone left
their logic outside it (-2.8 ns before repair). With every cell named
after its unit (commit 1e393dc), a region of 300 um for the wakeup, read
and write paths pushed the stream and range-tag tables to both ends of
the strip (-504 ps at placement). A region of 110 um for the two wakeups
(T13) met the tree stage at +4.7 ps but overflowed 1,775 edges round it,
and one of 150 um at a density of 0.45 broke the SLVT limit (26.2%) and
overflowed 12,111 edges. Clocking the release registers from
``u_lane3``'s clock branch made the release 180 ps later, since the
registers stood 300 um from that branch.

A placement density of 0.5 in place of 0.33 (T14) brought all units
within about 300 um of the middle, with the load wakeup at x = 419 to
481 um, and the tree stage met at +4.3 ps with 11.1% SLVT. Its global
route left 13 edges over, each by one track, beside the lanes' north
pins. With the capacity cut by 0.1 on M2 and 0.05 above in place of 0.2
and 0.1 (T15, commit 8683820) the route left 7 such edges before and
after repair, and missed by 54 ps:

.. code-block:: text

   u_load_wakeup.wk_ld_rel_slot[2]  -> u_lane7                -54.1 ps
   u_load_wakeup.wk_ld_rel_slot[4]  -> u_lane0                -51.1 ps
   g_cursor[0].u_cursor.count[2]    -> g_cursor[0]...address  -37.9 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree stage WNS (ps)
     - Global route WNS / TNS (ps)
     - Edges over, first / after repair
     - SLVT
   * - T9
     - (before)
     - +0.1
     - -485.1 / -566,929
     - 7 / 177
     - 28.7%
   * - T10
     - running OR kept
     - -260.4
     - not repaired
     - 15 / not run
     - not read
   * - T11
     - repair price
     - +4.7
     - -156.5 / -2,476
     - 9 / 126
     - 12.8%
   * - T12
     - strip 71.55 um
     - +5.4
     - -137.3 / -1,916
     - 19 / 174
     - not read
   * - T13
     - wakeup region 110 um
     - +4.7
     - -73.3 / -5,083
     - 1,775 / 1,720
     - 21.5%
   * - T14
     - density 0.5
     - +4.3
     - -101.0 / -2,361
     - 13 / 154
     - 11.1%
   * - T15
     - capacity 0.1 and 0.05
     - +4.3
     - -54.1 / -1,662
     - 7 / 7
     - 11.1%

T14's worst path was ``chn_ld_ready`` into ``u_lane0``, where hold repair
on the global routes had put three hold buffers (about 120 ps at SS) on a
port that has 20 ps between the top's and the lane's budgets; T15 did not
show it among its worst paths. None of these trials was detail-routed,
and their slack comes from the router's estimates, not from extraction.
