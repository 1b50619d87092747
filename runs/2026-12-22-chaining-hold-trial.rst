Trial: hold of the chaining inputs repaired inside the lane
===========================================================

The frozen top passes setup at SS by +0.6 ps and the ECO top by +6.4 ps,
both on ``chn_ld_ready`` into ``u_lane7``. Each of these paths is the
port, a hold buffer and an input buffer, then the lane's pin (ES1, SS,
``func``):

::

                              0.3900    0.8980 v input external delay
     1    0.7252    0.0152    0.0016    0.8996 v chn_ld_ready[30] (in)
     1    0.5715    0.0106    0.0298    0.9294 v hold160522/Y (BUFx2_ASAP7_75t_R)
     1    1.3002    0.0137    0.0254    0.9548 v input20500/Y (BUFx4_ASAP7_75t_SL)
                             -0.4374    0.9615   library setup time
                                        0.0064   slack (MET)

The hold buffer is there because the lane's view asks 49.4 ps of hold at
FF on these pins, against a clock pin that the top's tree reaches at the
port budget's reference. Inside the lane, the hold-critical endpoints
(``u_load_chain.ready_held``, +21 ps of hold at FF in the lane's own run)
and the setup-critical ones (``u_load_chain.free_slot`` and
``issue_entry``, +83.5 ps of setup at SS) sit on different branches of
each pin, but at the top the hold buffer is in front of both, so it costs
the long branch about 30 ps at SS. The trial gave the lane's flow an
earlier ``-min`` on these four pins, so that the lane's own hold repair
delays the short branch, and the top needs no hold buffer there.

Trial X1, commit 00ebcfb with one line added to the lane's functional
constraints (not committed):

::

    set_input_delay {*}$at_clk -min -40 [get_ports chn_ld_ready*]

The lane and the top were built from an empty build folder with four
threads a stage (``make lane-views top-finish FLOW_THREADS=4``).

.. list-table:: Lane view at ``chn_ld_ready[2]``, smallest input slew, ps
   :header-rows: 1

   * - Arc
     - Frozen lane (S5)
     - Trial X1
   * - hold at FF
     - 39.9
     - 4.8
   * - setup at SS
     - 416.3
     - 426.3

The lane's hold repair took 35 ps off the hold that the top must meet,
but the lane came out 10 ps slower at SS on the same pins, so at best the
top would gain about 20 ps there. The top built on these views did not
get that far. Its route stage inserted 25,951 buffers in repair and 7,670
hold buffers (5,566 in T21), and read -130.1 ps at global route, at
``u_lane7/ln_first[3]`` (-99.4 ps at ``u_lane0/wk_ld_rel_stream[1]`` in
T21's route stage). Its repair stage stopped on 25
global-route overflows on 161 gcell edges:

::

    global route: 161 gcell edges over capacity, 4 of them by more than one track
    Error: eco.tcl, 25 global route overflows on 161 gcell edges

The trial was stopped there. A changed lane view moves the whole top
layout, and the frozen top's closure (T18 to T21) has to be done again on
it, so this change belongs with a new frozen design and its own ECO, and
was not taken into the release. The paths under 20 ps of setup at SS are
not only the chaining inputs either: in S9, ``u_read_path.replay_offset``
(+6.8 ps), ``u_range_table.backlog`` (+11.7 ps), the ``mem_rd_rsp_data``
inputs (+12.9 ps and more) and ``chn_st_stream`` into ``u_lane0``
(+13.6 ps) all lie below it.
