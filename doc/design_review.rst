Design review
=============

This table keeps each fault found in the plan, its severity, the fix that
was taken and the test or run that covers it. The testbench runs are named
by their ``+test`` plusarg.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An in-place update ``x = 2x``: a store group allocated before the
       load group it depends on waits for data that the load cannot fetch,
       because the load waits for the older-allocated store.
     - high
     - Age between streams is the order of their starts. Each stream keeps
       a pending range. A group enters the range-tag table only with no
       older overlapping group or pending range, and then waits on nothing.
       A store group enters once every lane holds its data.
     - ``overlap`` run (in-place update, ``y = f(x)``); the pipeline model.
   * - R2
     - A reduction: the store group takes a ring slot and waits for data,
       so the shared ring never reaches the load groups that produce it.
     - high
     - Store groups have their own 16 slots, load slots are freed by
       chaining alone.
     - ``overlap`` run (reduction, store started first); the pipeline
       model.
   * - R3
     - One 64-bit stream: group N+2 writes the bank that group N is still
       being read from, and latency grows to 24 cycles.
     - high
     - ``wk_done`` is registered at select stage 1, the release reaches the
       lane in cycle 6 and the reads take cycles 6 to 13. A lane assertion
       holds that no release comes before the last word is written.
     - ``FIGURE load_latency_cycles`` of the ``workload`` run; the lane
       assertion.
   * - R4
     - The wakeup select after 400 um of wire needs all-SLVT cells.
     - medium
     - The all-lanes-hold vector is registered in the wire cycle. The
       select cycle holds only the mask and a two-vector leading-one
       select.
     - Placed timing of the ``wk_*`` paths at both levels; flat timing.
   * - R5
     - One release per cycle serves a load and a store stream at half rate.
     - high
     - A load select and a per-stream store release work in parallel.
       Released store groups drain oldest first through a second
       leading-one detector.
     - ``FIGURE read_line_pct`` and ``write_line_pct`` over all four
       widths; ``FIGURE release_latency_cycles``.
   * - R6
     - The single-port scoreboard SRAM needs two to four accesses a cycle.
     - high
     - Live progress in flops and per-slot event bits. The SRAM holds the
       load slot records, one access a cycle, by the schedule in the
       specification.
     - The 8- and 16-bit windows of the ``workload`` run.
   * - R7
     - A line shared by two groups is read twice, so streams that are not
       line-aligned lose rate.
     - medium
     - None in the design. The specification states the rate.
     - ``unaligned`` run, checked against the rate table.
   * - R8
     - A core reset in mid-traffic: registered ready outputs take a
       transfer while the logic resets, and a stale response lands in a new
       group.
     - high
     - Every memory and chaining ``valid`` and ``ready`` is gated by the
       raw core reset. The memory drops outstanding requests at reset. A
       response with no outstanding request is dropped and flagged.
     - ``core_reset`` run.
   * - R9
     - Either reset alone leaves the command crossing out of step.
     - high
     - Busy is a core-domain level read through a synchronizer. A start on
       a busy stream is refused. Both halves of the four-phase crossing
       are reset when either reset asserts.
     - ``core_reset`` and ``ahb_reset`` runs.
   * - R10
     - A store with stride 0 writes the OR of eight elements.
     - medium
     - The registers refuse it (CODE 3).
     - ``refused`` run.
   * - R11
     - Broadcast registers out in the strip, or an OR of all lanes at the
       middle, double the wires at some cut.
     - high
     - Both broadcast registers sit beside the read-port register. The
       merge is a running OR at each lane's drop point, whose partial ORs
       are kept as nets, because synthesis otherwise rebuilds the chain as
       a tree at the middle.
     - Global-route congestion of the strip; the floorplan check.
   * - R12
     - The top's two scan chains are five times longer than the lanes'.
     - low
     - Chains of at most 600 flops at both levels.
     - Scan shift simulation through every chain; the floorplan check.
   * - R13
     - The 210,000 instances were read as a synthesis count.
     - low
     - The size is counted after routing as ``placed_cells``. The first
       synthesis aims at about 200,000 and sets ``TAG_ENTRIES``.
     - The size table of the README.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - 56 unit-stride 16-bit elements from 16 bytes into a line: each lane
       ends with a full word and a partial word, both due in the same cycle
       in one single-port bank.
     - high
     - The read port leaves the cycle after the last line of a short group
       empty. The lane writes the second word then, and its ``wk_ld_done``
       for that group comes one cycle later.
     - ``strided`` run: the case as stated, with another stream's line
       sent into the same bank right behind it; a lane assertion that the
       final write follows every ``wk_ld_done``.
   * - S2
     - Two overlapping store streams share the 16 store slots. The younger
       stream's groups fill them while they wait for the older stream's last
       group, and the older stream gets no slot.
     - high
     - Store slots are freed independently. A stream takes a slot only
       while one stays free for every other active store stream that holds
       none. The store ports have a ready bit per stream, so a lane never
       offers a word that cannot be taken.
     - ``streams`` run: the case as stated (A of 64 groups, B's group 0
       inside A's group 63) is now refused with CODE 6, and B started on
       A's base, with A's write answers held, fills 13 store slots while A
       still has groups to write, and both finish; the pipeline model.
   * - S3
     - ``a[i] + b[i]`` from two load streams: the lanes wait for B while A's
       word blocks the port and A holds all 64 load slots.
     - high
     - The load ports have a ready bit per stream. Each active load stream
       keeps four load slots in reserve against the others. Reserves are
       kept for every stream number, running or not.
     - ``streams`` run (A holds 52 groups before B starts, the lanes hold
       A until B's data comes); the pipeline model.
   * - S4
     - A chained copy to a higher overlapping address: the store's first
       group waits for a load group further ahead than the buffers hold.
     - high
     - A store start that overlaps an older active load stream more than
       four groups past the load's next untaken group is refused
       (CODE 6). The specification states the distance and the rest of
       the rule.
     - ``overlap`` and ``refused`` runs (exactly four groups ahead is
       accepted and finishes, four groups and one element is refused, in
       both directions).
   * - S5
     - With 8-bit elements one group is one line, so a range-tag entry per
       group needs about 26 entries for full rate at a 10-cycle memory.
     - medium
     - One entry covers up to eight consecutive lines of one stream. The
       specification states full rate up to a 24-cycle memory latency.
       Write tags come from a pool of 64, so a store slot is free at drain.
     - ``workload`` run (memory latency 24 cycles, 8-bit window).
   * - S6
     - Two load streams with alternating lines: a group waits behind the
       other stream's eight words at every port, 15 cycles after its last
       line.
     - medium
     - Each lane interleaves released groups of different streams word by
       word and serves a new group's first word first.
     - ``streams`` run (four load streams of 64-bit elements, lines in
       turn every other cycle, latency at most 11).
