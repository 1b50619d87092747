Vector load-store unit: design plan
===================================

The vector load-store unit (VLSU) sits between one L2 slice and the eight
arithmetic lanes of a vector core. It moves unit-stride and strided streams
of 8-, 16-, 32- and 64-bit elements in groups of 64 elements, eight per
lane, and moves one 64-byte line per cycle in each direction. It is built
on ASAP7 at 900 MHz as one top level, ``vlsu``, with eight copies of one
hardened lane partition, ``vlsu_lane``.

This plan is the specification of the design, its floorplan and its
clocking. What is seen at the ports and registers is given in the
interface specification. Figures that rest on the SRAM macros' views are
estimates, because those views are typical-only and abstract.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level, module and sign-off configuration
     - ``vlsu``, ``signoff/vlsu.toml``
   * - Lane partition, module and sign-off configuration
     - ``vlsu_lane``, ``signoff/vlsu_lane.toml``
   * - Lane instances, placed west to east
     - ``u_lane0`` to ``u_lane7``
   * - Core clock, 900 MHz (1.111 ns)
     - ``clk``
   * - AHB-Lite clock, 400 MHz (2.5 ns), asynchronous to ``clk``
     - ``hclk``
   * - Resets, active low
     - ``rst_n`` (core, asserted asynchronously), ``hresetn`` (AHB,
       synchronous to ``hclk``)
   * - Modes
     - ``func`` and ``shift``
   * - Range-tag table size
     - ``TAG_ENTRIES``, accepted 12 to 24

In ``shift`` the tester drives ``clk`` and ``hclk`` at 100 MHz, and
``scan_en`` is high. There is no other test control and no clock mux.

Data flow
---------

Software writes a stream's base, stride, width, count and kind into the
AHB-Lite registers and starts it. The start crosses to the core clock by a
four-phase handshake. The address generator walks the stream group by
group.

For a load stream, each group takes one of 64 load slots and its lines are
requested from the L2 slice. Each returning line is registered at the read
port and then in two broadcast registers beside it, one driving the four
western lanes and one the four eastern lanes. Each lane picks its elements
out of the line, packs them into 64-bit words and writes them into its load
buffer at the group's slot. When every lane holds the group, the top's
load select releases it, and the lanes send its words out of their load
chaining ports.

For a store stream, each group takes one of 16 store slots. The lanes take
its words from their store chaining ports into their store buffers. When
every lane holds the group and no older overlapping access is in flight,
the top releases it for draining. The top then sends the group's lines to
the lanes one per cycle. Each lane places its elements into the line with
a byte mask, the eight lanes' lines are ORed together on their way to the
middle of the strip, and the merged line goes to the write port.

Units
-----

Top (``vlsu``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - AHB-Lite registers (``hclk``)
     - Per-stream registers, start checks, status. Sends starts and clears
       over the command crossing.
   * - Command crossing
     - Four-phase request and acknowledge with the payload held. Both
       halves are reset by the core reset alone, and the core half leaves
       reset with the acknowledge high until it sees the request low.
       Status levels come back through synchronizers.
   * - Stream table
     - Four streams: configuration, program-order age, busy, group and
       line position, pending range.
   * - Address generator
     - One read line and one drain line per cycle at most. Computes for
       each line the elements that it carries. Keeps a descriptor FIFO of
       32 outstanding reads per stream.
   * - Slot pools
     - 64 load slots and 16 store slots, allocated from free bitmaps by
       leading-one detection, with per-stream reserves.
   * - Range-tag table
     - ``TAG_ENTRIES`` entries of {kind, stream, first byte, last byte,
       outstanding count}, for the groups whose memory traffic is in
       flight. One entry may cover up to eight consecutive lines of one
       stream.
   * - Group wakeup
     - The registered all-lanes-hold vectors, the load select, the store
       release per stream head and the oldest-first drain select.
   * - Read path
     - Read-port input register and the west and east broadcast
       registers.
   * - Write path
     - Running OR of the lanes' placed lines at each drop point, the merge
       register at the middle, the write queue.

Lane (``vlsu_lane``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Element select
     - Two stages. Picks the lane's bytes out of each line and packs them
       into 64-bit words, across the current line and the stream's partial
       word (the two-line window).
   * - Load buffer
     - Two banks, each one ``fakeram_256x64``. Bank = slot bit 0, address
       = {slot[5:1], word[2:0]}. A buffer write always wins the bank.
   * - Load chaining port
     - Per-stream ready. Interleaves groups of different streams word by
       word and serves a new group's first word first.
   * - Scoreboard slice
     - One ``fakeram7_64x28`` with a record for each load slot, accessed at
       most once per cycle.
   * - Store chaining port and store buffer
     - Per-stream ready. One ``fakeregfile_128x64`` holding the 16 store
       slots of eight words.
   * - Store placement
     - Places the lane's elements of one line with their byte mask, from
       a two-word window of the store buffer.

Line descriptors
----------------

The address generator gives every line the elements that it carries: the
index of the first element in the group, their number, the byte offset of
the first one, the stride modulo 64 and the width. Element
``first + j`` lies at byte ``(offset + j * stride) mod 64``. A unit-stride
line carries every element of the group in the line, up to 64 / W. Any
other stride carries at most eight consecutive elements, so each lane finds
at most one element in it, and the generator needs only eight small adders
to find them. A lane knows from ``first`` how many of its elements came
before, so it keeps no element counter per stream.

Read responses of one stream come back in order, so a FIFO of descriptors
per stream describes each response. A response whose stream has an empty
FIFO is stale: it is dropped and sets ``STALE``.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which a group's last line is taken at the read
port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Step
   * - 0
     - top
     - Read-port input register.
   * - 1
     - top
     - West and east broadcast registers beside it.
   * - 2
     - lane
     - Lane input register, after up to 430 um of wire.
   * - 3
     - lane
     - Element select stage 1. The lane registers ``wk_ld_done`` here,
       because the buffer write is never refused.
   * - 4
     - lane, top
     - Element select stage 2. The top merges ``wk_ld_done`` into its
       registered all-lanes-hold vector.
   * - 5
     - lane, top
     - Load buffer write. The top's load select registers ``wk_ld_rel``.
   * - 6
     - lane
     - Release at the lane's pins drives the first read address.
   * - 7
     - lane
     - SRAM data (218 ps clock to output) into the chaining output
       register.
   * - 8
     - port
     - First word valid at every lane's load chaining port.

This gives 8 cycles against the limit of 11, and a release one cycle
after the group is complete. The wakeup loop runs from the lane's
``wk_ld_done`` register (cycle 3) through the top's hold vector (cycle 4)
and load select (cycle 5) back to the lane's buffer address (cycle 6). It
has no spare stage, so extra stages for long wires go only before cycle 3
or after the SRAM read. With 64-bit elements the reads of group N take
cycles 6 to 13, and group N+2 starts writing the same bank in cycle 14.

A short group can leave a lane with two words to write after its last
line. The read port then leaves the next cycle empty, the lane writes the
second word in it, and that group's ``wk_ld_done`` comes one cycle later.

The store path is not bound by latency: store chaining port, store buffer,
hold vector and release, drain line broadcast, store buffer read,
placement, lane output register, running OR, merge register, write queue,
write port. The lane's part of it takes a fixed four cycles from the drain
line at its pins to the placed line at its output.

Ordering
--------

Age between streams is program order, the order in which their starts were
accepted. Each active stream keeps a pending range, the byte range of its
groups that have not yet entered the range-tag table. A group depends on
every overlapping table entry or pending range of an older stream, unless
both are loads. It enters the table only when it has no dependency, and
then waits on nothing. A load group enters with its first read and leaves
when all its lines have arrived. A store group enters when every lane
holds its data, is released, and leaves when all its writes are
acknowledged. An older stream therefore never waits on a younger one in
the unit.

Stalls outside the unit can still couple two streams, through the lanes.
Three rules keep them from deadlocking:

- The chaining ports have a ready bit per stream, so a lane never holds
  one stream's word in front of another's.
- Every stream number keeps four load slots and one store slot in
  reserve, whether it is running or not, so one stream holds at most 52
  load slots and 13 store slots. Slots are freed independently of other
  streams. Reserving only for running streams deadlocks when a stream
  starts after another has taken every slot and the lanes want the new
  one first (found by the pipeline model).
- A store stream that could wait on an older stream which the lanes feed
  only as fast as the store takes words is refused (CODE 6, with the rule
  in the interface specification).

The third rule rests on the reserves. Take a store S whose only buffered
group is its group j, full and waiting. For an older load O, the lanes have
made S's groups 0 to j, so they stand at least j + 1 groups past O's next
untaken group c at S's start, and O can read up to its group c + j + 4.
With S's base at most 4 groups past group c and S's stride no larger than
O's in the same direction, group j ends within O's group c + j + 4, so it
is clear. With opposite directions, group 0 reaches farthest into O. A
faster store overtakes the load after enough groups, and a load of stride 0
holds its bytes to its end, so both are refused.

For an older store O made in step with S, S's group j is made together with
O's group k + j or a later one, where k is O's next unwritten group at S's
start. With S's base at or behind O's group k and S's stride no larger,
group j overlaps only O's groups up to k + j, which already hold their data
and leave without the lanes. Without the store rule, two stores from one
load with the younger 7 groups ahead of the older deadlock: the older one
takes 13 slots, the younger one gets its reserve slot, and its group 0
waits for the older one's group 7, which the lanes can make only with room
in the younger one.

The load's place is counted from the lanes, not from the read port. A load
that has read 51 groups ahead of lanes that hold its words for two stores
lets both start 4 and 3 groups past its next unread group. Their first
groups then need the load to have read its groups 55 and 54, while the
lanes, which need the younger store's second slot, free only group 0. The
range-tag table counts for each load the groups that have left its
footprint but not yet every lane, and the start check steps the load's
point back by that many groups on its adder.

Every case above needs only one store slot per stream number, which the
reserve keeps.

The two Murphi models check these rules (see Verification).

Floorplan
---------

The die is a rectangle of about 5:1. The eight lanes stand in one row
along the south edge at R0, and the top's logic lies in a strip along the
north edge. The strip's height is set by the wires that run along it.

Strip height. At any cut across the strip, 512 read bits, 576 store bits
(data and mask) and about 150 control bits run east to west, 1,238 wires.
They use M4 and M6, with pitches of 0.048 and 0.064 um, which give
20.8 + 15.6 = 36.5 tracks per micron. At 60% track use a cut needs
1,238 / (0.6 x 36.5) = 57 um, and the first estimate took 60 um. This holds only
because both broadcast registers stand beside the read-port register and
the merge is a running OR. A broadcast register out in the strip, or an
OR of all eight lanes at the middle, would double the wires at some cut.

The floorplan script counts the lane pins that the strip carries (1,183
shared wires, 35 more for each lane west or east of the cut, and 120 for
the command crossing), 1,443 wires in all, and sets the strip at 66.15 um.
The die is then 851.0 x 171.5 um (4.96:1).

Two things keep the count in the layout. Synthesis would otherwise turn
the running OR into a tree at the middle and bring each half's four lines
side by side along the strip, so the partial ORs are kept as nets. The
placer would otherwise spread the units over most of the strip and put
the load wakeup far from the middle, so the top is placed at a density of
0.5, which gathers the units within about 300 um of the middle. The
busiest cut then carries about 2,100 nets, buffered segments and clock
nets included, and M2, M4 and M6 stay under half used (run record "Top
strip: the running OR, the repair price and the wakeup's place").

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Lane macros
     - 2 x 702 + 281 + 88 = 1,773 um2
   * - Lane standard cells (estimate, before synthesis)
     - about 24,000 instances, about 3,100 um2
   * - Lane core at 54% starting utilization
     - (3,100 + 1,773) / 0.54 = about 9,000 um2, about 96 x 96 um
   * - Lane north-edge pins
     - about 1,300 (512 line in, 576 placed line out, control), on M5 and
       M3
   * - Channels between lanes
     - 10 um (at most 12 um)
   * - Strip
     - 66.15 um over the full width
   * - Die
     - 851.0 x 171.5 um (4.96:1), 145,900 um2

Starting utilization is the area of the standard cells after scan
replacement plus the macros, over the lane's core area at the floorplan.

Inside a lane, the four SRAMs stand along the west and east edges with
their pin edges (M4, on each macro's left side) facing the lane's centre.
The element select and the placement sit under the north edge, where the
line enters and leaves. The chaining ports sit at the south edge. In the
top, the read-port registers and the merge register sit at the middle of
the strip under the memory pins. The wakeup sits at the middle, so that
the farthest lane's ``wk_*`` pins are about 400 um away. The AHB registers
and the crossing sit at the west end.

Layers: the lanes route on M1 to M6, with their power pins on M6. The top
routes signals on M1 to M7 and uses M8 and M9 for power only.

Power. Static IR drop is shared as 2.4% for the top (bumps to the lane
pins) and 0.6% for the lane (its pins to its cells), 3% in all. The IR run
takes 3 mW per ``fakeram_256x64``, 2 mW per ``fakeregfile_128x64`` and
1 mW per ``fakeram7_64x28``. The top's M7 straps run at a ninth of the
lanes' pitch (11.616 um), with a VDD strap over the middle of each lane's
M6 supply stripes, where the IR analysis draws each lane's current. With a
10.8 um pitch the nearest strap lay 5 to 6 um from that point, and the
top's drop on VDD was 2.54%; with the aligned straps it is 1.82% on VDD
and 1.94% on VSS (runs S6 and S8).

Clocks, resets and test
-----------------------

The top builds one tree for ``clk`` from the west edge along the strip. It
feeds each lane's ``clk`` pin at the middle of the lane's north edge and
the top's own registers. Each lane's tree is balanced inside the lane, and
the top balances the lanes' pins against its own registers with the
latency that the lane views give. After the tree is built, each lane that
it reaches earlier than the latest lane gets one buffer or more in front of
its ``clk`` pin, until it is within 4 ps of that lane at SS.

The chaining inputs' window lies between the top's port budget and the
lane's setup at its pin, so a lane whose clock comes early loses setup on
them while it has hold to spare, and one that comes late loses hold. The
placement estimates that the tree is built on put the lanes within 20 ps of
each other, but on routed wires they spread over 43 ps at SS (run T25).
The routed repair stage therefore trims each lane's clock on the extracted
wires. It adds up to four buffers in front of the lane's ``clk`` pin, each
of the cell (BUFx2 to BUFx16f, SLVT to RVT) that best balances the worst
setup of the lane's inputs at SS against 20 ps and their worst hold at FF
against 12 ps, and keeps a buffer only where it gains and the lane's
outputs keep 10 ps of setup. The 12 ps are the repair's hold margin of
8 ps and 4 ps more, because the router reads hold at the lane pins up to
7.2 ps better than sign-off (see Repair margins). A later lane clock also
costs setup on the lanes' outputs, where the route stage's hold buffers can
take most of it, so the spare ones are taken out after a first pass and the
lanes are trimmed once more. The ``hclk`` tree stays at the west end.
Flat timing across the hierarchy is checked by a script of the project's
own.

The core reset is synchronized in its own domain and then used
synchronously, because no ASAP7 scan flop has an asynchronous reset.
``clk`` must therefore give at least three rising edges while ``rst_n`` is
low.
``hresetn`` is already synchronous to ``hclk`` (AHB-Lite releases it on a
clock edge), so it is timed as an ``hclk`` input with the AHB budget and
used directly. Only the reset
synchronizers' flops are non-scan. The top registers the synchronized core
reset once more beside each lane and sends it as ``lane_rst_n``. Every
``valid`` and ``ready`` output of the memory and chaining ports is gated by
the raw ``rst_n``, so no port takes a transfer from the first instant of a
reset.

Scan chains stay within one clock domain and hold at most 600 flops each,
at both levels. No chain ends on a synchronizer's first stage. The clock
gates are ICG cells behind a wrapper, and ``scan_en`` drives their test
enable.

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in`` / ``scan_out`` bits
   * - Lane i, six chains
     - ``6i+5`` to ``6i``
   * - Top, core clock, twenty chains
     - 67 to 48
   * - Top, AHB clock, two chains
     - 69 to 68

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Setup
     - SS, 0.63 V, 100 C, with 5% OCV and 30 ps uncertainty, every mode
   * - Hold
     - SS and FF, 8 ps uncertainty
   * - Memory ports
     - 450 ps input and output delay, driver BUFx4, 10 fF load
   * - Chaining ports
     - 390 ps, driver BUFx4, 5 fF load
   * - AHB-Lite ports
     - 1.25 ns on ``hclk``
   * - Other ports in ``func``, every port in ``shift``
     - driver BUFx4, 10 fF; in ``shift`` 3.0 ns input and output delay
   * - SLVT
     - at most 25% of the cells at each level
   * - Static IR drop
     - 2.4% top, 0.6% lane

The lane's port budgets follow from where its partners sit. A lane input
that comes from a top register in the strip spends up to 0.4 ns outside
the lane (clock to output and up to 430 um of buffered wire), and a lane
output may arrive 0.5 ns into the cycle, which leaves the top's wire and
register the rest. ``wk_ld_rel`` comes from the wakeup at the strip's
middle, about 400 um from the farthest lane, so it gets 0.5 ns. The
chaining ports pass straight to the unit's south edge, so they get the
unit's 390 ps plus 20 ps for the short wire between the lane pin and the
die edge. Scan inputs in ``func`` get 0.7 ns, because only the shift
path uses them.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - ``func`` input
     - ``func`` output
     - Load
   * - ``chn_*``
     - 0.41 ns
     - 0.41 ns
     - 5 fF
   * - ``wk_ld_rel*``
     - 0.5 ns
     - (input only)
     - 10 fF
   * - ``scan_*``
     - 0.7 ns
     - 0.7 ns
     - 10 fF
   * - every other port
     - 0.4 ns
     - 0.5 ns
     - 10 fF

In ``shift`` every lane port gets 3.7 ns in and out. Every budget uses a
BUFx4 driver.

Hold budgets. Every lane input is timed for hold against the lane's mean
clock arrival at 0 ps, except the chaining inputs, which may arrive 20 ps
before it. They come from the unit's south edge through the top's port
buffer and a few microns of wire. On the routed top of release 1.0, with
its hold buffers taken out of the count, the router read their hold at the
lane pins at FF as low as -7.1 ps (``chn_st_data`` into ``u_lane7``),
-1.0 ps (``chn_ld_ready``), +0.3 ps (``chn_st_last``) and +4.4 ps
(``chn_st_stream``), and the router reads hold at the lane pins up to
7.2 ps better than sign-off (see Repair margins). The 20 ps cover these
7.1 + 7.2 ps and leave 5.7 ps for the spread of the lanes' clock arrivals.
The lane pads the short branches of these inputs at their own endpoints,
so that the top needs no hold buffer in front of a pin's whole fanout,
where it would also delay the long branch. Every other class of lane
input had at least 40 ps of hold at FF without hold buffers (``scan_in``
+40.5 ps, the line inputs +66 ps, the wakeup and allocation inputs
+97 ps and more), so they keep 0 ps.

Repair margins. The router and sign-off time the same routed top with the
same constraints, but three things made them differ. The router's forecast
of sign-off, which the repair stage had turned on, puts a factor of 0.94
on late data for libraries under 1.2 V, and read the top's paths at SS
6% faster than sign-off's tables, 23 to 44 ps on the worst endpoints. The
constraints pick the port budgets' reference register when they are read,
and read on a database without parasitics they picked one whose arrival
moved the port and lane pin paths by 6.7 ps at SS and 9.4 ps at FF. Both
are removed in the flow: the forecast is off in every stage, and the
routed stages read the constraints again once the wires are extracted.
The third is the extraction. The router's own extraction gives 12% more
wire capacitance than the open extractor that sign-off runs with the same
rules, so the router reads setup at SS 0 to 31 ps worse than sign-off
(5.5 ps on average over sign-off's 200 worst endpoints) and hold at FF at
the lane pins up to 7.2 ps better. With sign-off's own parasitics, the
router's timing equals sign-off's within 0.3 ps at the ports and lane pins
(run record "Router and sign-off timing").

.. list-table::
   :header-rows: 1

   * - Repair target
     - Margin
     - Reason
   * - Setup, routed repair of the top and the ECO
     - 20 ps
     - the 20 ps aimed at sign-off, since the router reads setup no better
       than sign-off
   * - Setup, SLVT swap on the routed top
     - paths under 25 ps with 12 ps of hold
     - 5 ps over the aim, and hold room for the faster cells
   * - Hold, routed repair and spare hold buffers
     - 8 ps
     - the router reads hold at the lane pins up to 7.2 ps better than
       sign-off
   * - Hold inside the lane
     - 20 ps
     - flat timing across the top reads hold inside a lane some
       picoseconds worse than the lane alone

Size
----

The unit was estimated at 8 x 24,000 + 18,000 = 210,000 placed instances,
counted after routing as sign-off's ``placed_cells``, which leaves out
taps, fill, decap cells and macros. The estimate allowed about 5% over
synthesis for repeaters, hold buffers and the clock trees. It stays on
record as the estimate, and the plan below, corrected from the routed
counts, is what the size check holds the unit to.

Routed, the unit holds 8 x 21,861 + 77,911 = 252,799 cells (lane S4 and
top T18), 20.4% over the estimate. The table below was generated by
``flow/size_breakdown.py --rst`` from the routed DEF files of those runs.
The script fails unless each column adds up to the level's
``placed_cells`` in its sign-off report. The router names every cell that
it inserts after the step that inserted it, and the script sorts those
cells by that prefix. Cones of logic that the setup repair rebuilds
(``remap``) replace cells of synthesis, so they are counted as logic.
Registers are flops, since the design has no latch, and the clock gates
include the copies made for the top's clock tree.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells or name prefixes
     - ``vlsu_lane``
     - ``vlsu``
   * - Logic
     - cells of synthesis, ``remap``
     - 13,396
     - 40,237
   * - Registers
     - flops and latches
     - 3,236
     - 12,242
   * - Clock gates
     - ``ICG`` cells and their copies
     - 11
     - 374
   * - Clock tree buffers and inverters
     - ``clkbuf``
     - 112
     - 769
   * - Port buffers
     - ``input``, ``output``
     - 1,366
     - 2,520
   * - Repeaters
     - ``load_slew``, ``max_length``, ``rebuffer``, ``split``
     - 920
     - 15,068
   * - Hold buffers
     - ``hold``
     - 2,734
     - 6,668
   * - Tie cells
     - ``TIEHI``, ``TIELO``
     - 86
     - 33
   * - Total
     - ``placed_cells``
     - 21,861
     - 77,911
   * - Not counted
     - taps, fill and decap
     - 102,771
     - 239,712

The lane is 9% under its estimate. The top is 4.3 times its estimate, for
two reasons. Its synthesis alone is 2.9 times the estimate, because the
write path (10,700 cells, with the write queue's seven 576-bit entries),
the range-tag table (10,626) and the load wakeup (8,018) hold more than
half of it. The layout then adds 25,025 cells, 32% of the top where the
estimate allowed 5%, most of them repeaters along the 851 um strip and hold
buffers. In the lane the layout adds 5,132 cells (23%), mostly hold buffers
and port buffers. ``TAG_ENTRIES`` moves the total by only about 3,400 cells
over its accepted range of 12 to 24, so it stays at the planned 16.

The plan is derived from these counts. Each level's routed count is
rounded up to the next thousand. The top is first given 2,000 cells more
for the change to the stream cursors in its next build, which is expected
to add 1,000 to 2,000 cells, so the plan holds through that build and is
not the count of a single run.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Routed (lane S4, top T18)
     - Plan
   * - ``vlsu_lane``, each
     - 24,000
     - 21,861
     - 22,000
   * - ``vlsu``, own cells
     - 18,000
     - 77,911
     - 80,000
   * - Unit, 8 lanes and the top
     - 210,000
     - 252,799
     - 256,000

``make size-check`` runs the breakdown, then reads both sign-off reports
and prints the estimate, the plan and the routed count. It passes when the
unit is within 10% of the plan, that is 230,400 to 281,600 cells. The band
of 25,600 cells is more than a third of the 66,081 cells that the layout
adds to the unit (8 x 5,132 + 25,025), so a change to the repair settings
or the floorplan can move those cells that far before the check fails. A
larger change still fails it, such as the slew repair on the top's global
routes, which added 99,728 buffers when it was tried. A smaller change of
structure, such as one of the top's units lost in synthesis, can pass the
check and shows only in the breakdown. The routed unit is 1.3% under the
plan, and it will be 0.5% to 0.9% under it after the cursor change. The
design is sized by its function alone, and no cell is added or removed to
meet the figure.

After a new layout and sign-off run of either level, you can print the
table again with ``python3 flow/size_breakdown.py --rst``.

Verification
------------

A Python reference model (``model/vlsu_model.py``) gives the line requests,
packing, write masks, ordering and rates that this specification states.
Two Murphi models check the ordering, one of the messages and one of the
range-tag and wakeup pipeline, cycle by cycle. ``make model`` runs them.

The pipeline model has three stream numbers, two lanes, three load slots,
four store slots and two range-tag entries, with a reserve of one load slot
and one store slot per stream number. Its groups are runs of memory cells,
one line and one word per lane each, and its strides are positive. A lane
turns load word k into word k of every store that the load feeds, and holds
at most two words of one store before it stops taking that load's words.
The model leaves out the datapath stages between the read port and the load
buffer, short groups, bank conflicts, reset, the AHB side and the
scoreboard SRAM's schedule. A store start is refused with CODE 6 as the
RTL checks it, with the distance to a load measured from the lanes' place
and four groups scaled to one. The scenarios cover in-place
and shifted copies, a half-stride store, a reduction, two stores or loads
that the lanes take in either order, a load of stride 0, a wider store and
two stores fed from one load.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - Messages
     - 3,380,256
     - 60 s
     - pass
   * - Pipeline
     - 88,433
     - 51 s
     - pass

``make model-faults`` rebuilds each model with one constant changed, and
every variant must fail. The replayed findings of the pipeline model are:

.. list-table::
   :header-rows: 1

   * - Constant
     - Failing scenario
     - States, time
   * - ``RESERVE_IDLE_STREAMS`` false
     - ``LOADS_REVERSED`` deadlocks
     - 400,357, 297 s
   * - ``REFUSE_STRIDE_ZERO`` false
     - ``STRIDE_ZERO`` deadlocks
     - 88,898, 51 s
   * - ``REFUSE_WIDER_STORE`` false
     - ``WIDER_STORE`` deadlocks
     - 88,746, 50 s
   * - ``CHECK_OLDER_STORES`` false
     - ``STORE_AHEAD_OF_STORE`` deadlocks
     - 138,449, 100 s
   * - ``LOAD_POINT_AT_LANES`` false
     - ``STORE_BEHIND_STORE`` deadlocks
     - 89,851, 56 s

With ``LOAD_POINT_AT_LANES`` false, the distance to a load is measured from
its next unread group. The load reads three groups while the lanes take
two, and both stores of ``STORE_BEHIND_STORE`` are then accepted. The
younger store, starved to its reserved store slot, lets the lanes take too
few load words for the load to free a slot and read the group that the
older store's first group waits on.

The planted faults (``FAULT`` 1 to 3 in each model and two replays in the
messages model) are caught in under 2 s, except the pipeline model's
``FAULT`` 2 (196,252 states, 123 s) and the ``RESERVE_IDLE_STREAMS``
replay (400,357 states, 297 s). Each run has a limit of 600 s, and a run
that reaches it is reported as not caught.

The self-checking top-level testbench drives the AHB registers, a memory
model that reorders responses between streams, and lane models on the
chaining ports. Its sustained workload prints the figures that the limits
read:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``FIGURE read_line_pct N``
     - Lines taken at the read port per cycle, times 100, rounded down,
       over a 1,024-cycle window of line-aligned unit-stride loads and
       stores running together with the memory and lanes always ready, the
       lowest of four windows (8, 16, 32 and 64 bits).
   * - ``FIGURE write_line_pct N``
     - The same for the write port.
   * - ``FIGURE load_latency_cycles N``
     - The largest load latency over the groups of those windows.
   * - ``FIGURE release_latency_cycles N``
     - The largest release latency over the same groups.

The sign-off command's mutant check draws 30 mutants over all modules and
20 in control logic. Each mutant is drawn from the text of its own
expression, so the draw moved where the stream cursor, run length and read
path were shortened (see RTL freeze), and the draw numbers below are those
of the current RTL. The testbench catches 30 and 19 of them (100% and
95.0%). These mutants survived an earlier run and are now caught:

.. list-table::
   :header-rows: 1

   * - Mutant (draw number)
     - Caught by
   * - The first stage of the AHB side's copy of the core reset
       synchronizer is never reset (23)
     - Run ``core_reset``, which reads ``UNIT_STATUS`` in every ``hclk``
       cycle after an idle core reset ends
   * - A release of one stream also writes the next free place of every
       other stream in a lane's queue of released groups (103)
     - Run ``streams``, which holds each stream in turn at the lanes until
       its released groups fill their queues, while the next stream's
       groups are released and must finish
   * - Stream 3 judges whether its youngest range-tag entry is in use
       from the entry two places below it (99)
     - Run ``overlap``, which has the memory answer stream 3's first write
       at each offset from 6 cycles before to 14 cycles after the lanes
       send its second group, while stream 0 holds the entry two places
       below
   * - A stream's youngest range-tag entry is replaced by its spare in
       every cycle in which it takes no new entry (111)
     - Run ``overlap``, which starts a narrow store on each stream number
       again while another store's unanswered writes hold every entry
   * - When lane 5 chooses the next record to look up, it tests whether
       the oldest released group's record is known in place of the record
       of the group six places behind it (29)
     - Run ``lookups``, which lets each stream's queues fill with groups
       whose records must be looked up, and checks that every lane offers
       the same words in the same cycles

The core reset reaches the AHB side through the two-flop reset synchronizer
into ``hclk`` and then the two-flop status synchronizer (see Clocks, resets
and test). When ``rst_n`` rises between two rising edges of ``hclk``,
``CORE_RESET`` therefore reads 1 in every data phase that ends at one of
the first four rising edges after it and 0 from the fifth on. The
testbench reads ``UNIT_STATUS`` in every cycle from the release and checks
this count, so a synchronizer that lets the release through one edge early
fails.

Mutants 99 and 111 let a store group join a range-tag entry that does not
count it. With 99, stream 3's group joins its only entry in the very
cycle in which that entry leaves the table, its last write answered.
With 111, a store stream that has ended still takes the spare it gave
back for its youngest entry, and when it starts again while no entry is free, its groups join the
entry that another stream has since taken. In both cases the stream holds
no entry of its own while its write is outstanding, so ``BUSY`` falls
before the memory answers that write. The interface requires ``BUSY``
until every write of a store stream is acknowledged, and the testbench
checks this at the end of every stream. The memory model holds the write
answers of one stream on request, and the lane model can stop a store
stream after a given number of words, so that both cases are reached on
purpose.

The overlap run's trailing load over a store whose first entry lies above
thirteen that older stores hold was written for a mutant of the earlier
draw (a range-tag entry's group count loaded with one in every cycle),
which the current draw does not contain. It stays, because it checks the
stated line rate in that case.

One mutant survives, and it cannot change any behaviour. The flag
that store slot 14 or 15 is free, stuck at one where the slot pool's
leading-one detector joins slots 12 to 15 (108), only changes the
detector's ``found`` output when no slot is free, and leaves its index as
it is. A slot is allocated only when the count of free slots exceeds the
reserve, and that count is set to 16 with the map at reset and moves with
it on every allocation and return, so the flag is never used while no
slot is free.

Mutant 29 changes only the cycle in which lane 5 offers a word. For the
group six places behind its stream's oldest one, in half of the queue
places, the stuck bit makes the lane test whether the oldest group's
record is known instead. That group's look-up then waits until the oldest
group has gone, while the words and their order stay the same. The
interface leaves that cycle free, but the eight lanes are copies of one
partition that take each line, release and ready bit in the same cycle.
When every group gives each lane one word (8-bit elements, line-aligned)
and every lane is ready alike, the eight load ports must therefore make
the same offer in every cycle, and the ``lookups`` run checks this.

Each of its four rounds holds one 8-bit load stream until its queues are
full and its lines have all arrived, and lets it go about one cycle
before the first line of a second 8-bit stream. The second stream's
records then arrive every cycle and take the record SRAM for forced
writes, so the held stream's next releases find no record. The held
stream waits again while the second stream's lines pause for 32 cycles,
and the lanes look up its waiting records in that time. It then goes on
while the forced writes leave no cycle for a look-up. With the mutant,
lane 5 alone stops at the group whose record it did not look up, and the
run fails in the first cycle in which its offer differs from lane 0's.
The rounds cover every stream number.

The case rests on the record schedule. On the current RTL it still
catches the mutant when the held stream goes on up to two cycles earlier
or three cycles later, and with pauses from 20 to 42 cycles. A change to
the schedule can move these windows, so the run must be tried against the
mutant again after one.

The lane partition has a draw of its own, 30 mutants over all modules and
20 in control logic, taken from the lane's RTL alone. It is tested through
the top-level testbench, in which every one of the eight lane instances
carries the mutant. The testbench catches 26 of 30 and 18 of 20 (86.7% and
90.0%). These mutants survived an earlier run of that draw:

.. list-table::
   :header-rows: 1

   * - Mutant (draw number)
     - Outcome
   * - The test of whether a stream's issue pointer has reached the free
       place of the lane's queue of released groups is stuck at true, for
       one stream number (97)
     - Caught by run ``strided``, which gives lanes 4 to 7 a group with no
       word, then exactly seven groups on the same stream number, then
       one more group
   * - When a new record enters the lane's four recent records, the third
       place's valid bit is loaded with the second's inverted (105)
     - Caught by run ``lookups``
   * - The clock gate of the drain line's output register has its test
       input inverted, so it is always open (8)
     - Cannot change any behaviour (see below)
   * - A look-up of a waiting group's record reads the record SRAM even
       when the record is among the recent ones (12)
     - Cannot change any behaviour (see below)
   * - A look-up that finds its record among the recent ones marks every
       other place of the stream's queue as known, and not its own (91)
     - Cannot change any behaviour (see below)
   * - Bit 7 of byte 13 of the drain window reads as one in the seventh
       byte of the placed run (28)
     - Cannot change any behaviour (see below)
   * - A record that moves from the first to the second recent place is
       marked as not yet written to the record SRAM (4)
     - Survives
   * - The turn of the store-slot reports moves only in cycles with no
       report, and stays while reports wait (108)
     - Survives

With mutant 97, a stream whose queue is empty takes the entry at its free
place as a finished group when that entry still holds an old group with no
word at the lane. The lane then moves its issue pointer past the free
place, and it offers a word of a finished group again or never offers the
next group. An entry like that is left only by a group of fewer than eight
elements, at the lanes that get none of them, and it is met only when the
queue runs empty while its free place lies on it. The queue has eight
places, so the seven groups that follow the empty one bring the free place
back to it. The case runs once for every stream number.

With mutant 105, the third recent place counts as valid while the second
is empty, so a release or a look-up can take the word count of a stale
record. In the ``lookups`` run the lanes then end a group of the busy
stream at the wrong word. The lane's own sign-off runs the same ten runs
as the top's, ``lookups`` included.

Mutant 8 lets the drain output register (``dr_data``, ``dr_mask``) load
the placed line in every cycle, where it would otherwise load only while a
line is placed and in the cycle after. The placed line is zero whenever
nothing is placed, because the byte count that selects its bytes is zero
in every cycle in which its valid bit is low, and the register already
holds zero in those cycles, since it loaded the zero line in the cycle
after the last placement. With and without the mutant, the register
therefore holds the same value in every cycle after the lane reset, at
either level of ``scan_en``.

Mutants 12 and 91 act only in a cycle in which a lane looks up a waiting
group's record and finds it among its four recent records, and that never
happens. A group waits for a look-up only when its release found its
record neither among the recent records nor by an SRAM read, the read
being blocked by a forced write. The top releases a group only after every
lane has reported it complete, and a lane makes the group's record in that
same cycle. A release that misses the recent records therefore comes after
four newer records have pushed the group's own one out. A record enters
the recent places only when a group completes, and a group in the same
slot cannot complete before the slot is freed by every lane and allocated
again, and a lane frees the slot only after the group's record is known
and its words have been taken. The look-up therefore always misses the
recent records. A probe of every testbench run, with a counter on each
lane, saw no such cycle.

Mutant 28 changes a bit that the seventh byte of the placed run reads only
when the run starts at the last byte of the window's older word and spills
into the newer one. The run starts at byte 7 of a word only for 8-bit
elements, and then only at the lane's eighth element of the group. The
drain generator keeps every drain line within one group, so a spilled run
would need a ninth element of the same lane in that group, which does not
exist. The same probe saw no drain line past the end of its group and no
run that starts at byte 7 and spills.

Mutants 4 and 108 change only the cycle of an internal event, and no check
of the testbench sees them. With mutant 4 a lane writes a record to the
record SRAM a second time with the same contents, which takes SRAM cycles
that a release read or a look-up could have used, so a waiting group can
be offered later. Every lane carries the mutant and sees the same records,
so the lanes stay in step. With the lanes ready, a group is released
within two cycles of its record, which is then still among the recent
ones, so the load latency that the interface bounds does not change. With
mutant 108 the store-slot reports of a lane are taken in a different order
when two of them wait together, which needs a group with no word at the
lane to be allocated in the cycle in which another group's last word is
written. The top then learns of one of the groups later, and its drain can
start later. The interface fixes no cycle for that drain. Both mutants
stay counted as survivors.

An assertion in the testbench cannot catch them either. Both show only
inside the lane, at the record SRAM's pins and in the order of
``wk_st_done_slot``, and the sign-off command's design check refuses a
testbench that reaches inside the design, by a hierarchical name through
``dut`` or by ``bind``. Its mutant runs also simulate the lane flattened,
so the lane's internal signals have no names there. A check bound into
every lane, which allows each record exactly one SRAM write and holds the
store-slot reports to their turn, was tried on the lane's draw with that
design check left out. It caught mutant 4 in run ``lookups`` (27 of 30,
18 of 20), and every run passed without a mutant. Mutant 108 still
survived, because its order differs only when two reports wait together
with the turn between their slots. Two reports of a lane waited together
only in a few cycles of run ``backpressure``, and their order was the
same with the mutant. The design check failed on the bound check, so the
testbench does not contain it.

RTL freeze
----------

The RTL was frozen at commit 09fc1ad, which keeps the store merge's
partial ORs as nets (see Floorplan). Both levels were then taken to GDS
and through a whole sign-off run on it. From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit names
that reason. Coverage of lines and branches (at least 90%) is checked at
every landing, with no exclusion.

Two changes have been made since. The first, in commit e0235b8, followed
the top's whole run S6, which passed setup at SS by only 0.9 ps, while
flat timing missed by 9.4 ps, on paths from ``u_stream_table.unit_up``
into the stream cursors' ``count``. The stream cursor and the read path
now work out the next run for every stride class in parallel and select
by class last. No port, register or latency changed. The old and new
modules were proven equal over matched registers with Yosys, and the
testbench, coverage and mutant checks pass on the new RTL.

The second mends seven faults that the testbench found at the ports of
release 1.1 (commit 5e0118e). Each has a test that failed on that RTL and
passes now:

.. list-table::
   :header-rows: 1

   * - Test
     - Fault
     - Change
   * - ``long_strides``
     - A stride of -64 was taken as short, so eight elements shared each
       request and the lanes got wrong bytes.
     - The stream table takes a stride as short only from -63 to 63.
   * - ``ahb_reset_start``
     - An AHB reset while the core handled a start gave the next start the
       first one's answer.
     - Both halves of the command crossing are reset by the core reset
       alone.
   * - ``core_reset_short``
     - After a short core reset with a slow ``hclk``, a lost start or an
       aborted stream ran again.
     - The core half leaves reset with the acknowledge high and waits for
       the request to fall.
   * - ``busy_in_reset``
     - ``BUSY`` read 1 during a core reset.
     - ``BUSY`` is gated by the core reset as a whole.
   * - ``plain_writes``
     - Writes to ``CONTROL`` and ``UNIT_STATUS`` that were neither a start
       nor a clear were held, and ended with ERROR in a core reset.
     - Such a write takes at most one wait state and ends OKAY.
   * - ``chained_stores``
     - Stores fed through the lanes from a load of stride 0, at a larger
       stride, or ahead of an older store were accepted and deadlocked.
     - CODE 6 covers older stores and loads of stride 0, compares strides,
       and counts a load's distance from the lanes' place (see Ordering).
   * - ``space_ends``
     - Close stores near either end of the address space were refused,
       because the limit lost its carry.
     - The stream table's shared adder has 49 bits.

The lane's RTL did not change, and its layout is the same. The top was
laid out again, and both levels and their kit-update ECO passed sign-off
as release 1.2.
