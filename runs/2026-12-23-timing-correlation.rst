Router and sign-off timing
==========================

The frozen top's repair stage and the top ECO took their last SLVT swaps
and their spare hold buffers from lists that sign-off runs had written,
because the router read the top's timing differently from sign-off. This
record finds why, on one routed top, and gives the flow's settings that
remove each cause.

The routed top is that of release 1.0 (run T21), built again from commit
0fee414 in an empty build folder. Sign-off's reading is a run of its slack
check alone on it (``signoff run signoff/vlsu.toml --only slack``), which
gave the figures of top S12: setup at SS +0.6 ps, hold at FF +3.7 ps. The
router's readings come from ``flow/vlsu/endpoints.tcl`` and are compared by
``flow/timing_compare.py`` at sign-off's 200 worst endpoints of setup at
SS and of hold at FF, in ``func``. Differences are the router's slack less
sign-off's, in ps.

Before and after
----------------

Before is the reading of release 1.0's repair stage: the constraints read
first, then the router's extraction, with the router's forecast of
sign-off that the database held. After is the flow's reading now: the
extraction first, then the constraints, with the forecast off.

.. list-table:: Setup at SS, 200 worst endpoints
   :header-rows: 1

   * - Class
     - Endpoints
     - Before, mean
     - Before, worst
     - After, mean
     - After, worst
   * - Between registers
     - 52
     - +22.9
     - +43.8
     - -14.8
     - -31.0
   * - From inputs
     - 112
     - +35.6
     - +37.8
     - -2.6
     - -4.5
   * - To outputs
     - 0
     -
     -
     -
     -
   * - Into lane pins
     - 36
     - +7.8
     - +9.7
     - -1.1
     - -5.8
   * - All
     - 200
     - +27.3
     - +43.8
     - -5.5
     - -31.0

.. list-table:: Hold at FF, 200 worst endpoints
   :header-rows: 1

   * - Class
     - Endpoints
     - Before, mean
     - Before, worst
     - After, mean
     - After, worst
   * - Between registers
     - 192
     - +0.6
     - +2.1
     - +0.6
     - +2.1
   * - Into lane pins
     - 8
     - -4.4
     - -6.8
     - +4.8
     - +7.2
   * - All
     - 200
     - +0.4
     - -6.8
     - +0.7
     - +7.2

None of sign-off's 200 worst endpoints is an output port, and none of its
200 worst hold endpoints starts at an input.

Causes
------

Each cause was taken out alone, on the same routed top.

The router's forecast of sign-off. The routed repair had turned it on
without crosstalk, to time as sign-off does, but it also puts a factor of
0.94 on late data for libraries under 1.2 V. Read with sign-off's own
parasitics and one corner, the router was 31.4 ps too optimistic on the
input paths and 34.1 ps on average between registers. With the forecast
off, the same reading differed by 0.0 to 0.1 ps at the inputs and lane
pins, and hold at FF was equal at every endpoint. Cell by cell, sign-off's
data delays were 6.4% above the router's, and the clock paths were equal.
The remaining difference between registers (-3.4 ps on average, -18.3 ps
at worst) has the router the more pessimistic.

The port budgets' reference register. The constraints pick the register
nearest the mean clock arrival as they are read. Every stage read them as
it opened its database, which holds no parasitics, and extracted later.
With two corners loaded and sign-off's parasitics read after the
constraints, the input and lane pin paths read 6.7 ps better at SS and the
lane pins 9.4 ps worse at FF. With the parasitics read first, they were
within 0.3 ps of sign-off, two corners loaded or one.

The extraction. The router's extractor gives 12% more wire capacitance
than the open extractor that sign-off runs with the same rules (total over
89,082 nets 420.7 pF against 389.8 pF, median ratio 0.88), and about 2%
less resistance. The router's options for coupling reach, context depth
and coupling threshold, resistance from the LEF, its exact mode and three
older versions of its extractor were tried, and none moved the
capacitance by more than 3%. Sign-off also sets each via's resistance
from the kit's figures. Setting them in the router's extraction changed
no net, since the router takes them already. This cause stays, and the
flow's repair margins allow for it (design plan, Budgets, Repair margins).

Changes
-------

- The flow turns the forecast off in every stage that reads the router's
  settings.
- The routed repair stages of the top and the ECO, and the reports of the
  finish stages, read the constraints again once the wires are extracted.
  The lane's route stage does so on its global routes. The top's route
  stage does not, because in trial T22a the repair on the global routes
  then changed enough that the incremental route overflowed on 270 gcell
  edges (27 by more than one track). Keeping the reference picked at the
  stage's start left 3 edges over by one track, as before.
- The lists from sign-off runs are gone (``flow/vlsu/setup_endpoints.txt``,
  ``eco/setup_endpoints.txt``, ``eco/hold_spare_endpoints.txt`` and their
  generator). The repair stage and the ECO take out spare hold buffers on
  paths under 25 ps of setup, keeping 8 ps of hold, swap the logic on
  paths under 25 ps to SLVT where hold has 12 ps to give, and aim the
  routed repair at 20 ps of setup and 8 ps of hold, all on their own
  extraction.

Result on the 1.0 lane (T22)
----------------------------

The top built again from its placement with these changes, on the lane
views of release 1.0, is T22. Its repair stage took out 1,203 spare hold
buffers (299 in T21) and swapped 482 cells on the paths to 87 endpoints.
The router ended at +3.5 ps of setup and +8.2 ps of hold on its own
extraction. Sign-off's slack check on it:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - ``func`` setup
     - +11.5 (``chn_ld_ready[29]`` into ``u_lane7``)
     - +214.4
     - +294.9
   * - ``shift`` setup
     - +317.6
     - +496.6
     - +599.1
   * - hold, both modes
     - +32.5
     - +14.4
     - +1.8 (``chn_st_stream[15]`` into ``u_lane7``)

Every path under 20 ps of setup at SS was then a chaining input
(``chn_ld_ready`` into ``u_lane6`` and ``u_lane7``, +11.5 to +19.6 ps),
with a hold buffer in front of the lane's whole fanout.
``u_read_path.replay_offset``, ``u_range_table.backlog`` and the
``mem_rd_rsp_data`` inputs were all above +26.8 ps.

Not checked here: the readings at TT, the ``shift`` mode's endpoints, and
outputs, which none of the worst endpoints were.
