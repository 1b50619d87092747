Lane partition to GDS and sign-off
==================================

The lane was taken from placement through clock tree, routing and
finishing, then through two whole sign-off runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area, utilization
   * - Placement
     - +52.0
     - +21.5 (ideal clock)
     - none
     - not routed
     - 4,600 um², 57%
   * - Clock tree, repaired at SS and FF
     - +7.8
     - +10.0
     - none
     - not routed
     - 4,742 um², 58%
   * - Global route, after repair
     - +19.2
     - +9.9
     - 0 edges
     - not routed
     - 4,776 um², 59%
   * - Detailed route and fillers, extracted
     - +22.2
     - +4.6
     - 0
     - 0 router markers
     - 4,776 um², 59%

The clock tree has 146 buffers, 172 to 184 ps of latency, 11 ps of skew
and 47 ps of slew at the registers, with the SRAM clock pins and clock
gates on it. ``scan_en`` has a buffer tree four levels deep. The whole lane
flow, from synthesis to the views, takes under two minutes on eight
threads.

The first sign-off run failed on slack, crossings, IR drop, exceptions,
gate-level simulation and the record.

- Slack, shift mode: ``rst_n`` to ``chn_st_ready[2]`` missed by 3.24 ns,
  because the 660 ps bound on the raw reset lay under the shift mode's
  3.7 ns output budget. Each mode now bounds the raw reset by its own
  port budget plus 250 ps.
- IR drop: 1.26% on VSS against the lane's 0.6%, at the centre of the
  scoreboard SRAM, which lay 1.35 um from the nearest strap via. The SRAMs
  got their own M5 straps at 1.08 um, joined to M6. The drop fell to
  0.55%.
- Exceptions: a scan false path had no reason of its own.
- Gate-level simulation: the write path's queue assertion fired at the
  first clock edge from random and all-ones starts, before the reset
  synchronizer had cleared. Every assertion now also holds off while the
  raw reset is low.
- Crossings: 175 registers sit behind the raw reset's gating of the port
  handshakes. They are declared as a crossing, because the synchronized
  lane reset holds them around both of the raw reset's edges.

The second run, at commit 0fffb7d, gave SIGNOFF PASS with every check
passed or not applicable (``runs/excerpts/vlsu_lane-signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +27.9 / +119.1 / +153.7 ps
   * - Setup slack, shift, SS / TT / FF
     - +38.3 / +107.9 / +145.9 ps
   * - Hold slack, SS / TT / FF
     - +25.2 / +11.1 / +3.1 ps
   * - Static IR drop
     - 0.55% (3.9 mV), limit 0.6%
   * - DRC, LVS
     - 0 violations beyond the stock markers, LVS clean
   * - Placed cells, utilization
     - 20,898, 58.9%
   * - Power in the workload
     - 30.0 mW, 21.7 mW of it in the SRAM macros
   * - Coverage, lines and branches
     - 99.6%, 99.4%
   * - Mutants
     - 86.7% caught, 85.0% in control logic

The SRAM views are typical-only abstracts, so every figure that rests on
them is an estimate. Hold at FF has 3 ps to spare, which is thin for a
block whose flat timing inside the top reads a few picoseconds worse; the
next lane run raises its hold margin.

Hold margin raised (S3)
-----------------------

The flow now repairs hold to 20 ps at the tree and on the global routes
(commit 59cfe0d), and the lane was built again from the same netlist. Its
whole sign-off run (S3, at commit 8683820) gave SIGNOFF PASS with 28 checks
passed, after its recorded figures were renewed for the larger cell area:

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
     - S3
   * - Setup, func SS / TT / FF
     - +27.9 / +119.1 / +153.7 ps
     - +31.2 / +120.3 / +153.7 ps
   * - Setup, shift SS / TT / FF
     - +38.3 / +107.9 / +145.9 ps
     - +41.7 / +109.1 / +145.9 ps
   * - Hold, SS / TT / FF
     - +25.2 / +11.1 / +3.1 ps
     - +45.0 / +26.2 / +15.4 ps
   * - Placed cells, cell area
     - 20,898, 2,971 um²
     - 21,861, 3,043 um²
   * - Static IR drop
     - 0.55%
     - 0.55%
   * - Power in the workload
     - 30.0 mW
     - 30.2 mW

The first run of S3 failed only its record check, on the cell area
(3,043 um² against the recorded 2,971); the figures were recorded again
(``--record`` over placement, routing, power and slack) and the whole run
repeated. Inside the top, the flat timing reads this lane's worst hold at
FF as +18.0 ps.
