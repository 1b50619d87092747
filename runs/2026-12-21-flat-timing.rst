Flat timing on the sign-off runs' netlists and extraction
=========================================================

Flat timing of T18 read the flow's own netlists and SPEF of both levels,
while the sign-off command extracts its own parasitics. On the same top
paths the two disagreed by about 10 ps (-9.4 ps of setup at SS flat,
+0.9 ps in the top's sign-off on the lanes' timing views). ``make
flat-timing`` now links each level's netlist from its sign-off run
(``build/signoff/vlsu`` for the top, run S6 on T18, and
``build/signoff/vlsu_lane``, lane S4) and reads that run's SPEF of the
session's corner, the lane's once for each of ``u_lane0`` to ``u_lane7``.
The final run was made at commit f158711. Its four sessions took 25 to
29 s each, and it passes at both corners in both modes
(``runs/flat-timing.csv``).

Register paths
--------------

Two causes made up the difference on the top's own paths. The first was
the extraction. On the worst T18 endpoint
(``g_cursor[3].u_cursor.count[5]``) the sign-off extraction makes the
launch and capture clocks 14.4 and 12.6 ps later and the data path 8.6 ps
shorter, which moves the slack from -9.4 to -1.6 ps. The mean clock
arrival of the top's registers at SS moves from 494.8 to 508.9 ps.

The second was the router's timing of a gate whose inputs carry one
signal as switching together, which the sign-off timer does not model.
On the same path one OA331 cell (``g_cursor[3].u_cursor._1647_``, A1
falling) takes 55.3 ps flat against 48.0 ps in the sign-off report, and
the router's account of that arc adds 7.0 ps before the 5% derate for
inputs that switch together. The flat sessions now time a gate's inputs
one by one, as sign-off does. The worst register path at SS is then
+0.9 ps at ``g_cursor[2].u_cursor.count[0]``, the sign-off figure at the
same endpoint.

.. list-table:: Functional mode, slack in ps
   :header-rows: 1

   * - Figure
     - T18, flow extraction (before)
     - Sign-off extraction, inputs together
     - Sign-off extraction, inputs one by one (now)
     - Top's own sign-off, S6
   * - SS setup between registers
     - -9.4 (11 ends)
     - -1.6 (2 ends)
     - +0.9
     - +0.9
   * - SS setup at ``g_cursor[3]`` ``count[5]``
     - -9.4
     - -1.6
     - +7.3
     - +7.3
   * - SS setup at ports
     - +16.9
     - +21.4
     - +25.8
     - +12.2 (at ``u_lane5``'s pin)
   * - FF hold between registers
     - +9.1
     - +8.7
     - +8.7
     - +8.6
   * - FF hold at ports
     - -2.8 (7 ends)
     - +5.2
     - +5.2
     - +5.0 (at ``u_lane4``'s pin)

With both changes, the 77 top endpoints within 50 ps of the setup limit
at SS read -0.2 to +1.5 ps from the sign-off figure, and the hold
endpoints within 50 ps (1,475 at SS, 14,990 at FF) read within 0.2 ps.
Larger differences remain only far from the limit, on paths that the
lanes' views model as arcs. Paths from a lane's line outputs
(``u_laneN/dr_data``) into the write path differ by -9.1 to +11.5 ps at
265 to 300 ps of slack, and ``rst_n`` reaches the chaining outputs with
366 ps flat against 816 ps. The views are pessimistic at the lanes'
``chn_ld_ready`` inputs, where SS setup reads 12.2 ps at the pin and
25.8 ps at the register behind it.

Inside the lanes the flat figures agree with the lane's own sign-off run
within 0.3 ps at all eight copies. Hold at FF is 17.9 ps at
``u_select.pick_data[164]`` in every copy and alone, and SS setup is
40.6 ps flat against 40.7 ps alone, so no loss of hold inside the lanes
was seen. As in sign-off, each session loads one corner, and every cell
and net is derated by 5% and the SRAMs by 10%.

Port paths
----------

The top's constraints take each port budget from the sign-off helper's
``at_mean_arrival``, which picks the register nearest the mean clock
arrival after the tree. In the top's sign-off the lanes are blocks, so
the mean is over the top's own registers, without clock gates and
macros. A flat session sees the lanes' 25,920 registers as well, and
their mean is earlier (348.8 ps against 359.2 ps at FF, 504.4 against
508.9 ps at SS). With the top's own reference, the T18 inputs read
+6.2 ps of FF hold at ports, so the earlier reference alone made the
-2.8 ps.

The flat sessions now replace that reference by the top register nearest
the mean of the 11,658 top registers on ``clk`` (584 on ``hclk``),
measured with the helper's own arrivals. At FF this is
``u_write_path.g_entry[0].data_q[304]`` at 359.2 ps, where the top's
sign-off picked ``u_write_path.g_entry[1].data_q[106]`` at 359.2 ps. Port
paths are now judged like the others, and a negative figure in any
column of the table fails the target.

The seven port paths that failed hold at FF on T18 are paths of the chip,
since ``chn_ld_ready`` comes from the arithmetic lanes on the same clock.
All seven are met.

.. list-table:: FF hold in ps, functional mode
   :header-rows: 1

   * - Port
     - Register
     - T18 before
     - T18, top reference
     - Now
     - Sign-off at the lane's pin
   * - ``chn_ld_ready[19]``
     - ``u_lane4`` ``ready_held[3]``
     - -2.8
     - +6.2
     - +5.2
     - +5.0
   * - ``chn_ld_ready[18]``
     - ``u_lane4`` ``ready_held[2]``
     - -2.3
     - +6.7
     - +5.9
     - +5.5
   * - ``chn_ld_ready[17]``
     - ``u_lane4`` ``ready_held[1]``
     - -1.8
     - +7.2
     - +6.5
     - +6.0
   * - ``chn_ld_ready[16]``
     - ``u_lane4`` ``ready_held[0]``
     - -1.8
     - +7.2
     - +6.1
     - +6.0
   * - ``chn_ld_ready[13]``
     - ``u_lane3`` ``ready_held[1]``
     - -0.8
     - +8.2
     - +7.2
     - +6.5
   * - ``chn_ld_ready[12]``
     - ``u_lane3`` ``ready_held[0]``
     - -0.8
     - +8.2
     - +6.8
     - +6.6
   * - ``chn_ld_ready[14]``
     - ``u_lane3`` ``ready_held[2]``
     - -0.2
     - +8.8
     - +7.7
     - +7.2

The report of the final run reads::

   flat-timing: FF func: setup 297.3 ps (TNS 0.0), hold 5.2 ps (TNS 0.0), 29 s
   flat-timing:   clk ports count from u_write_path.g_entry[0].data_q[304]$_DFF_P_/CLK at 359.2 ps, mean of 11658 top registers 359.2 ps, of every register 348.8 ps
   flat-timing: against sign-off: FF func hold by port: 1190 in common, flat minus sign-off -1.7 to +19.7 ps (median +0.1)
   flat-timing: PASS

Checks run and left out
-----------------------

The T18 figures were reproduced first with the previous script on the
flow's outputs (-9.4 ps and -2.8 ps over 7 ends). The middle columns come
from trial runs in ``build/flat-trial``. ``make flat-timing-fault``
refused both damaged inputs, a run without the lane's SPEF and one with
``u_lane3``'s clock tied low. The judging of port paths was seen to fail
once, on a copy of the FF session whose hold at ports was set to -2.8 ps
over 7 ends (``FAIL FF func: hold slack -2.8 ps at ports, 7 ends
failing``).

The flat sessions read the kit's sequential Liberty, while sign-off reads
its own copy, in which the clock arc of the clock-gate cells has no
``when`` condition. The SRAM views are typical-only, so figures through
the SRAMs are estimates. The runs time the sign-off outputs of T18, and
later changes to the top were not timed flat.
