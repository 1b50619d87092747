Interface of the vector load-store unit
=======================================

The unit ``vlsu`` connects one L2 slice to the eight arithmetic lanes of a
vector core. It moves streams of 8-, 16-, 32- and 64-bit elements between
memory and the lanes' chaining ports. Software sets up a stream through the
AHB-Lite registers and starts it. The unit then reads or writes memory one
64-byte line at a time and exchanges the elements with the lanes, eight
elements of every group of 64 with each lane.

This page gives what is seen at the ports and registers. The design behind
it is described in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 900 MHz (1.111 ns). Memory and chaining ports are
       sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released
       synchronously inside the unit. The unit clears its registers on
       rising edges of ``clk``, so ``clk`` must give at least three of them
       while ``rst_n`` is low.
   * - ``hclk``
     - in
     - AHB-Lite clock, 400 MHz (2.5 ns), asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - AHB reset, active low, released synchronously to ``hclk`` as AHB-Lite
       requires. The unit samples it on the rising edge of ``hclk``, so
       ``hclk`` must run for at least one cycle while it is low.

In scan shift both clocks run at 100 MHz and ``scan_en`` is high.

Streams and groups
------------------

A stream is described by a 48-bit byte base address, a signed byte stride,
an element width W of 1, 2, 4 or 8 bytes, an element count and a kind (load
or store). Element e lies at byte address ``base + e * stride``, which
must lie between 0 and 2^48 - 1 for every element of the stream. The unit
does not order streams whose ranges wrap past either end. Elements
are numbered in groups of 64. Element e belongs to group ``e / 64`` and to
lane ``e mod 8``, so every lane holds up to eight elements of each group.
The last group of a stream is short when the count is not a multiple of 64.

The unit runs up to four streams at once, numbered 0 to 3 by their register
block. Their age is the order in which their starts were accepted (program
order).

A lane's elements of one group are packed into 64-bit words in element
order: its k-th element of the group (element ``64g + 8k + lane``) goes to
word ``k / (8 / W)`` at byte ``(k mod (8 / W)) * W``. A lane therefore
holds W words of a full group, and ``ceil(n * W / 8)`` words when it holds
n elements of a short group. Unused bytes of a final partial word are zero
on the load port and ignored on the store port. A lane with no element in a
short group sends or takes no word for it.

Memory read port
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mem_rd_req_valid``
     - out
     - 1
     - Read request valid.
   * - ``mem_rd_req_ready``
     - in
     - 1
     - The memory takes the request.
   * - ``mem_rd_req_addr``
     - out
     - 42
     - Line address (byte address bits 47:6).
   * - ``mem_rd_req_tag``
     - out
     - 14
     - {stream[1:0], slot[5:0], line[5:0]}.
   * - ``mem_rd_rsp_valid``
     - in
     - 1
     - Read response valid.
   * - ``mem_rd_rsp_ready``
     - out
     - 1
     - The unit takes the response.
   * - ``mem_rd_rsp_data``
     - in
     - 512
     - The whole line, byte b in bits ``8b+7:8b``.
   * - ``mem_rd_rsp_tag``
     - in
     - 14
     - The tag of the request that it answers. Bits 5:0 are not read.

A transfer takes place on a rising edge of ``clk`` at which valid and ready
are both high. Valid, once raised, stays high with the same payload until
the transfer. The memory must return the responses of one stream (tag bits
13:12) in the order of their requests. Responses of different streams may
come back in any order.

The unit requests each line that holds at least one element of a group,
once for each group that needs it. A line that holds the end of one group
and the start of the next is therefore requested twice. One request carries
every element of a unit-stride stream (stride equal to W or to -W) that lies
in the line and belongs to the group. For any other stride a line is
requested once for each run of up to eight consecutive elements of the
group in it, so a full group of stride 0 requests its line eight times.

``mem_rd_rsp_ready`` is high while ``rst_n`` is high, from the instant it
rises, except in the cycle after it takes the last line of a short group.
That cycle is left empty so that the lanes can write the group's final
partial word.

Memory write port
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mem_wr_req_valid``
     - out
     - 1
     - Write request valid.
   * - ``mem_wr_req_ready``
     - in
     - 1
     - The memory takes the request.
   * - ``mem_wr_req_addr``
     - out
     - 42
     - Line address.
   * - ``mem_wr_req_data``
     - out
     - 512
     - Line data, byte b in bits ``8b+7:8b``.
   * - ``mem_wr_req_mask``
     - out
     - 64
     - Byte enables, bit b for byte b.
   * - ``mem_wr_req_tag``
     - out
     - 14
     - Stream in bits 13:12. Bits 11:0 differ from those of every other
       outstanding write of the unit. Bits 11:6 are always 0.
   * - ``mem_wr_rsp_valid``
     - in
     - 1
     - Write response valid.
   * - ``mem_wr_rsp_ready``
     - out
     - 1
     - The unit takes the response. High while ``rst_n`` is high, from
       the instant it rises.
   * - ``mem_wr_rsp_tag``
     - in
     - 14
     - The tag of the acknowledged request.

Write responses may return in any order. The unit never has two
outstanding writes that enable the same byte, so the memory may complete
outstanding writes in any order. A write tag is free again once
its response has been taken, so the memory can use the whole tag as a key.
The memory must acknowledge a
write only once a later read of the same bytes returns the new data. A
write request carries the elements of one group that lie in one line, with
the same rule as for reads, and only the bytes of those elements are
enabled.

Load chaining ports
-------------------

Lane i uses bits ``64i+63:64i`` of the data bus, bits ``2i+1:2i`` of the
stream bus, bits ``4i+3:4i`` of the ready bus and bit i of the others.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``chn_ld_valid``
     - out
     - 8
     - A load word is offered.
   * - ``chn_ld_data``
     - out
     - 512
     - The word.
   * - ``chn_ld_stream``
     - out
     - 16
     - Stream of the word.
   * - ``chn_ld_last``
     - out
     - 8
     - The word is the lane's last word of its group.
   * - ``chn_ld_ready``
     - in
     - 32
     - Bit ``4i+s``: lane i can take a word of stream s.

A word of lane i is transferred on a rising edge of ``clk`` at which
``chn_ld_valid[i]`` and ``chn_ld_ready[4i + chn_ld_stream[2i+1:2i]]`` are
both high. The ready bits are per stream, so that a lane that waits for one
stream never blocks another. The ready bits must not depend on
``chn_ld_valid`` or on the offered stream in the same cycle. The unit may
change its offer, or drop valid, in any cycle without a transfer.

Each lane receives the words of one stream in order: groups in order, and
within a group word 0 first. Words of different streams may interleave in
any order. A group's words are offered only after all eight lanes hold the
group. The ``last`` bit marks the final word of a group at that lane.

Store chaining ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``chn_st_valid``
     - in
     - 8
     - A store word is offered.
   * - ``chn_st_data``
     - in
     - 512
     - The word.
   * - ``chn_st_stream``
     - in
     - 16
     - Stream of the word.
   * - ``chn_st_last``
     - in
     - 8
     - The word is the lane's last word of its group.
   * - ``chn_st_ready``
     - out
     - 32
     - Bit ``4i+s``: lane i takes a word of stream s in this cycle.

A word is transferred on a rising edge at which ``chn_st_valid[i]`` and
``chn_st_ready[4i + chn_st_stream[2i+1:2i]]`` are both high. The unit raises
ready for stream s only while s is an active store stream and lane i has
buffer room for its next word. A store stream is active from the
acceptance of its start until it is finished. The ready bits never depend
on the offered word. The lane that drives the port may choose which stream
to offer from the ready bits and may change its offer in any cycle.

The words of each store stream must arrive in the packing order above. A
word whose ``last`` bit does not match the position of the lane's last word
of the group sets the stream's ``LAST_ERR`` status bit. The word is stored
as given either way.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address within the unit's 4 KB region.
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type. NONSEQ and SEQ start a transfer.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write.
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size. Only 32-bit (3'b010) is accepted.
   * - ``ahb_hburst``
     - in
     - 3
     - Burst type. Each beat is handled as a single transfer.
   * - ``ahb_hprot``
     - in
     - 4
     - Protection. Not used by the unit.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data.
   * - ``ahb_hready``
     - in
     - 1
     - The previous transfer on the bus has ended.
   * - ``ahb_hreadyout``
     - out
     - 1
     - This slave ends its transfer.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data.
   * - ``ahb_hresp``
     - out
     - 1
     - Error response.

A transfer with a size other than 32 bits, to an unmapped address, or to an
address with ``haddr[1:0]`` not zero, ends with the two-cycle ERROR response
and changes nothing. A write to ``CONTROL`` or ``UNIT_STATUS`` takes one
wait state, in which its data is read, while ``CORE_RESET`` reads 1 or the
command crossing is busy. A write that is neither a start nor a clear
(``CONTROL`` bit 0 or ``UNIT_STATUS`` bit 8 is 0) then ends OKAY and is
applied. A start or clear is held with ``hreadyout`` low until the crossing
is free, and ends at the second rising edge of ``hclk`` after that. Every
other access ends with no wait state.

The crossing is busy from the end of a start or clear until its answer is
back, and after a core reset until its core half has left the reset and
seen the request low. The table gives the longest time for each case,
allowing two full cycles of the receiving clock for each synchronizer.

.. list-table::
   :header-rows: 1

   * - Cause
     - Busy for at most
   * - A clear, or a start refused with CODE 5
     - 8 ``clk`` cycles plus 5 ``hclk`` cycles after its write ends.
   * - A load start
     - 34 ``clk`` cycles plus 5 ``hclk`` cycles after its write ends.
   * - A store start
     - 38 ``clk`` cycles plus 5 ``hclk`` cycles after its write ends, and
       3 ``clk`` cycles more for each older running stream. Each older
       load also adds one ``clk`` cycle for each binary digit of its
       number of groups read ahead of its lanes (5 for 16 to 31 groups).
   * - A core reset
     - 3 ``clk`` cycles plus 3 ``hclk`` cycles after ``rst_n`` rises, at
       any ratio of the two clocks.

A start refused with CODE 6 takes no longer than the same start accepted.
The longest start is a store whose count is 2^19 + 1 or more, checked
against three older running loads, each with as many groups read ahead of
its lanes as its slots allow. Three loads hold at most 60 load slots, so
their digits add up to at most 15, and such a start keeps the crossing
busy for 62 ``clk`` cycles plus 5 ``hclk`` cycles. At ``clk`` 900 MHz and
``hclk`` 400 MHz, a start or clear held behind it ends after at most 33
wait states.

``CORE_RESET`` reads 0 from the fifth rising edge of ``hclk`` after
``rst_n`` rises, so the crossing stays busy beyond that only when 3 ``clk``
cycles last longer than 2 ``hclk`` cycles. With ``clk`` at 900 MHz it
never does.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Low in functional mode. It also enables every clock
       gate.
   * - ``scan_in``
     - in
     - 70
     - Chain inputs. Bits ``6i+5:6i`` are lane i's six chains, bits 67:48
       the top's core-clock chains and bits 69:68 its AHB-clock chains.
   * - ``scan_out``
     - out
     - 70
     - Chain outputs, numbered as ``scan_in``.

Chains are stitched after placement. Each holds at most 600 flops of one
clock domain. Their order is given by the scan definition written with the
netlist.

Registers
---------

Stream s has a block of registers at ``0x20 * s`` (s = 0 to 3). The unit's
registers start at ``0x80``. Reserved bits read as zero and ignore writes.
A write to ``ID``, or to a read-only field, ends OKAY and changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``BASE_LO``
     - RW
     - Base address bits 31:0.
   * - 0x04
     - ``BASE_HI``
     - RW
     - Bits 15:0: base address bits 47:32.
   * - 0x08
     - ``STRIDE``
     - RW
     - Signed byte stride, two's complement, sign-extended to 48 bits.
   * - 0x0C
     - ``COUNT``
     - RW
     - Bits 19:0: element count, 1 to 1,048,575.
   * - 0x10
     - ``CONFIG``
     - RW
     - Bits 1:0: width (0: 8, 1: 16, 2: 32, 3: 64 bits). Bit 4: kind
       (0 load, 1 store).
   * - 0x14
     - ``CONTROL``
     - WO
     - Bit 0: write 1 to start the stream. Reads return zero.
   * - 0x18
     - ``STATUS``
     - RO/W1C
     - Bit 0 ``BUSY`` (RO), bit 1 ``ERROR`` (W1C), bits 6:4 ``CODE``
       (RO, cleared with ``ERROR``), bit 8 ``LAST_ERR`` (RO).
   * - 0x80
     - ``ID``
     - RO
     - 0x564C5355.
   * - 0x84
     - ``UNIT_STATUS``
     - RO/W1C
     - Bit 0 ``CORE_RESET`` (RO): the core is in reset. Bit 1
       ``CORE_RESET_SEEN`` (W1C), held set while ``CORE_RESET`` reads 1.
       Bit 2 ``STALE`` (RO). Bit 8 ``CLEAR`` (write 1, reads 0).

The stream registers may be written at any time. A start copies them, so
later writes do not affect a running stream.

Start and refusal
~~~~~~~~~~~~~~~~~

A write of 1 to bit 0 of ``CONTROL`` starts stream s. The start is refused
when one of these holds, and ``ERROR`` is set with ``CODE``:

.. list-table::
   :header-rows: 1

   * - CODE
     - Cause
     - Checked in
   * - 1
     - Base not a multiple of W.
     - AHB domain
   * - 2
     - Stride not a multiple of W.
     - AHB domain
   * - 3
     - Store stream with stride 0.
     - AHB domain
   * - 4
     - Count of zero.
     - AHB domain
   * - 5
     - The stream is busy.
     - Core domain
   * - 6
     - A store stream that overlaps an older active stream and runs ahead
       of it or faster than it (see Ordering).
     - Core domain
   * - 7
     - The core is in reset.
     - AHB domain

When several causes hold, ``CODE`` gives the first in the order 7, 1, 2,
3, 4, 5, 6. A refusal sets ``ERROR`` and overwrites ``CODE`` even when
``ERROR`` is already set. An accepted start leaves ``ERROR`` and ``CODE``
as they are.

A start refused in the AHB domain never crosses to the core. A load stream
with stride 0 is accepted and reads the same element count times.

``BUSY`` is set from the write of ``CONTROL`` until the stream is finished.
It reads the core's own busy level through a synchronizer, held high while
the start is crossing, so that a read right after the start sees it. A load
stream is finished when every lane has transferred its last word. A store
stream is finished when every write of it has been acknowledged. A stream
that was refused is not busy.

The core counts a load stream busy for 4 ``clk`` cycles after its last word
at the slowest lane, and a store stream for 5 ``clk`` cycles after its last
write acknowledgement. The core frees at most one load group per cycle over
all streams, so a load can take one cycle more for each group of another
stream that is freed first. The range-tag entries of a store stream leave one
per cycle in order, so a store takes one cycle more for each of its entries
still waiting behind the one that its last acknowledgement completes (at
most 15 more). A start that reaches the core in that time is refused with
CODE 5.

The core's busy level, ``LAST_ERR`` and ``STALE`` reach the registers
through two-flop synchronizers. A change of any of them shows in every
``STATUS`` or ``UNIT_STATUS`` read that ends 3 ``hclk`` cycles or more after
it. ``LAST_ERR`` is set 1 ``clk`` cycle after the store word with the wrong
``last`` bit is taken, and ``STALE`` at the ``clk`` edge that takes the
dropped response. A refusal in the core (CODE 5 or 6) shows in every
``STATUS`` read that ends 1 ``clk`` cycle plus 5 ``hclk`` cycles or more
after the core refuses.

A core reset loses a start that was crossing when ``rst_n`` fell, and sets
``ERROR`` with CODE 7 in its ``STATUS``. A start or clear that is held at
the bus, because the crossing was busy or because its address phase came
after the AHB side saw the reset, ends with an ERROR response once it has
been held for 8 ``hclk`` cycles with ``CORE_RESET`` at 1, and such a start
also sets CODE 7. If ``CORE_RESET`` falls sooner, it is carried out after
the reset. The AHB side sees the reset at the first rising edge of ``hclk``
after ``rst_n`` falls. A start whose address phase is taken at that edge
ends OKAY and is refused with CODE 7, and a clear there is lost.

``LAST_ERR`` is kept in the core domain and is cleared when the stream
next starts. ``STALE`` is set in the core domain when a read response is
dropped because its stream has no outstanding request, or a write response
because its tag is not outstanding. A core reset clears it, and a response
taken in the cycles after ``rst_n`` rises sets it again. Writing 1 to
``CLEAR`` sends a command that clears ``STALE``, and is held like a start.

Ordering
--------

A group depends on a group of an older stream when their byte ranges
overlap and at least one of them is a store. Memory then sees the effect of
program order:

.. list-table::
   :header-rows: 1

   * - Older stream
     - Younger stream
     - Outcome on overlapping bytes
   * - store
     - load
     - The load returns the stored data.
   * - load
     - store
     - The load returns the data from before the store.
   * - store
     - store
     - Memory ends with the younger stream's data.
   * - load
     - load
     - Independent. The order of their reads is free.

Requests of streams that do not overlap are issued in any order. A group
waits only on older streams, so an older stream never waits for a younger
one inside the unit.

A store stream can take its data from load streams through the lanes, as
in an in-place update or ``y = f(x)`` over overlapping arrays. You must feed
a store only from load streams that are older than it, or from a younger
load stream that overlaps no store stream active at its start. A younger
load that overlaps an older store cannot read those bytes before the store
has written them, so a store fed from it can deadlock whatever the unit
does.

The unit refuses a store start with CODE 6 when the store's byte range
overlaps the footprint of an older active stream and one of these holds:

- The older stream is a load of stride 0.
- Both strides have the same sign and the store's stride is larger in
  magnitude.
- The older stream is a load, and the store's base lies more than 4 groups
  (``256 * |stride|`` bytes of the load) past the first element of the
  load's next untaken group, in the load's direction.
- The older stream is a store, and the new store's base lies past the first
  element of the older store's next unwritten group, in the older store's
  direction.

.. list-table::
   :header-rows: 1

   * - Term
     - Meaning
   * - Footprint
     - The bytes of a stream from its next unread group (load) or next
       unwritten group (store) to its end.
   * - Next unread group
     - The load's first group whose lines have not all been taken at the
       read port.
   * - Next untaken group
     - The load's first group of which some lane has not yet taken every
       word.
   * - Next unwritten group
     - The store's first group whose writes have not all been
       acknowledged. A group of a unit-stride store can share its
       range-tag entry with up to seven neighbours, and then leaves the
       footprint together with the last of them.

The unit reads these groups while it handles the start in the core, so a
start close to a limit can go either way while the older stream moves. A
limit that falls past either end of the address space leaves nothing
ahead of it.

An accepted store finishes when each lane gives it words in order, made
from load words that the lane takes in order, and holds back a load's words
for want of room in the store only after it has taken at least as many of
that load's elements since the store started as it has given the store.
Where a lane makes two stores in step, it gives the younger one no more
words since its start than the older one. A lane that turns one load word
into one word of each store, as in ``y = f(x)`` and ``z = g(x)``, meets both
conditions.
A load's next untaken group never lies behind its base, so a copy of a
load with its own stride that lies behind it, in place, or up to 4 groups
past its base in its direction is always accepted against that load.

Within one stream, groups are issued, released and written in order. The
elements of a load stream with stride 0 all read the same bytes.

Reset
-----

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - AHB side
   * - ``rst_n`` low
     - From the first instant, every ``valid`` and ``ready`` output of the
       memory and chaining ports is low. Every stream is aborted and the
       slots, scoreboards and range-tag table are cleared.
     - Registers keep their values. ``LAST_ERR`` is cleared.
       ``CORE_RESET`` reads 1, and ``CORE_RESET_SEEN`` is set and stays set
       while ``CORE_RESET`` reads 1, so a write of 1 clears it only after
       the reset. ``BUSY`` reads 0 for every stream while ``CORE_RESET``
       reads 1. Starts and clears are handled as Start and refusal gives.
   * - ``hresetn`` low
     - Running streams go on to the end. A start or clear whose write had
       ended before the reset is carried out, its answer is dropped, and
       the crossing stays busy until that answer is back.
     - From the first rising edge of ``hclk`` at which ``hresetn`` is low,
       ``hreadyout`` is high, ``hresp`` is OKAY, no transfer is taken, and
       every register is cleared except ``BUSY``, ``LAST_ERR``, ``STALE``
       and ``CORE_RESET``, which show the core's state from the first
       access after the reset ends.

The memory must drop every outstanding request of this unit when
``rst_n`` goes low, and must not answer it after the reset. A read response
that still arrives for a stream with no outstanding request is dropped and
sets ``STALE``, and so does a write response whose tag is not
outstanding. ``STALE`` is a diagnostic only: a response that arrives
after the stream has been started again cannot be told from a new one, so
the memory's drop rule is what keeps the data right. An access in the first
cycle after either reset ends is served normally.

Rates and latency
-----------------

A line-aligned unit-stride stream is one whose groups each start on a line
boundary at their lowest byte: a base that is a multiple of 64 for an
ascending stream, and a base of ``64k - W`` for a descending one. With the
memory and the lanes always ready and a memory latency of at most 24 cycles
from request to response, such a stream moves
one line per cycle. A load stream and a store stream of any widths run at
that rate together.

.. list-table::
   :header-rows: 1

   * - Stream
     - Lines per group
     - Share of the line rate carrying new data
   * - Unit stride, each group's lowest byte line-aligned
     - W
     - 100%
   * - Unit stride, lowest byte not line-aligned
     - W + 1
     - W / (W + 1): 50% for 8-bit, 67% for 16-bit, 80% for 32-bit, 89% for
       64-bit elements
   * - Other strides
     - at most 64, at least 8
     - one request for every eight elements at most

A short group costs one more empty cycle at the read port.

A group's first word is valid at every lane's load port at most 11 cycles
after the cycle in which its last line is taken at the read port, and a
group that every lane holds is released at most two cycles later. Both
figures hold when no chaining read meets a buffer write in the same bank,
the lanes are ready, and every lane has sent the stream's earlier words. A
lane sends the groups of one stream in order, so a group cannot pass the
words of the group before it.

These two figures are measured at the ports. A load group is complete in
all lanes five cycles after its last line is taken (the end of its last
buffer write). A short group whose last line holds bytes of two words of
one lane is complete six cycles after it, because that lane writes the
second word in the empty cycle that follows. A group's first word is valid
two cycles after its release. So its load latency is the cycle of its first
valid word at the slowest lane minus the cycle of its last line, and its
release latency is that figure minus 7, or minus 8 for a group that is
complete after six cycles. With the lanes ready and no bank conflict the
unit gives 8 and 1, or 9 and 1 for such a short group.

The load buffer has two banks, and a group's bank is bit 0 of its load
slot (bits 11:6 of its read tags). A stream number takes the bank opposite
to its previous group's when that bank has a free load slot, and otherwise
the same bank. Its first group after a core reset takes bank 1 when it can,
and the choice carries on across restarts. Streams choose their banks
independently, so interleaved streams can meet in one bank.

Lane partition ports
--------------------

Each lane instance ``u_laneI`` of ``vlsu_lane`` sees these ports. They are
internal to the unit and given here for the partition's own sign-off. All
are sampled on the rising edge of ``clk``. The slot numbers are those of
the load slots (0 to 63) and store slots (0 to 15).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 6, 6
     - Core clock and the lane's six scan chains.
   * - ``rst_n``
     - in
     - 1
     - Raw core reset. It gates the lane's chaining ``valid`` and
       ``ready`` outputs.
   * - ``lane_rst_n``
     - in
     - 1
     - Core reset, registered beside the lane. Resets the lane's state.
   * - ``lane_id``
     - in
     - 3
     - The lane's number, tied at the top.
   * - ``ln_valid``, ``ln_data``
     - in
     - 1, 512
     - A read line from the west or east broadcast register.
   * - ``ln_stream``, ``ln_slot``
     - in
     - 2, 6
     - Stream and load slot of the line's group.
   * - ``ln_first``, ``ln_count``, ``ln_offset``, ``ln_stride``,
       ``ln_width``
     - in
     - 6, 7, 6, 6, 2
     - The line's element descriptor (see the plan, line descriptors).
   * - ``ln_last``
     - in
     - 1
     - The group's last line.
   * - ``wk_ld_done``, ``wk_ld_done_slot``
     - out
     - 1, 6
     - The lane holds every word of the load slot's group.
   * - ``wk_ld_rel``, ``wk_ld_rel_slot``, ``wk_ld_rel_stream``
     - in
     - 1, 6, 2
     - Release of a load group for chaining.
   * - ``wk_ld_free``, ``wk_ld_free_slot``
     - out
     - 1, 6
     - The lane has sent the last word of the slot's group.
   * - ``st_alloc``, ``st_alloc_slot``, ``st_alloc_stream``,
       ``st_alloc_count``, ``st_alloc_width``
     - in
     - 1, 4, 2, 7, 2
     - A store slot is given to the next group of a store stream, with the
       group's element count and width.
   * - ``wk_st_done``, ``wk_st_done_slot``
     - out
     - 1, 4
     - The lane holds every word of the store slot's group.
   * - ``st_last_err``, ``st_last_err_stream``
     - out
     - 1, 2
     - A store word arrived with ``chn_st_last`` in the wrong place.
   * - ``dr_valid``, ``dr_slot``
     - in
     - 1, 4
     - Drain of one line of a store slot's group.
   * - ``dr_first``, ``dr_count``, ``dr_offset``, ``dr_stride``,
       ``dr_width``, ``dr_last``
     - in
     - 6, 7, 6, 6, 2, 1
     - The drain line's element descriptor, and its last line.
   * - ``dr_data``, ``dr_mask``
     - out
     - 512, 64
     - The lane's elements placed in the line, with their byte mask, four
       cycles after the drain line reaches the lane. Zero elsewhere.
   * - ``chn_ld_*``, ``chn_st_*``
     - as the unit's
     - 1 lane's share
     - The lane's load and store chaining ports (bits of lane i above).

Scoreboard SRAM schedule
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps one record per load slot (the group's stream and its number
of words in the lane) in one ``fakeram7_64x28``, which takes at most one
access per cycle. The four newest records also stand in flops, and a
release or look-up that finds its slot there needs no SRAM read. Each cycle
the single port goes to the first of these that is due:

.. list-table::
   :header-rows: 1

   * - Priority
     - Access
     - When
   * - 1
     - Write of the oldest flop record
     - A new record arrives (``wk_ld_done``) while the oldest of the four
       is not yet in the SRAM.
   * - 2
     - Read for a release
     - ``wk_ld_rel`` names a slot that is not among the four.
   * - 3
     - Read for the load port's look-up
     - The port needs a record that is not among the four.
   * - 4
     - Write of the oldest unwritten flop record
     - Otherwise, while any record is unwritten.

At most one record arrives per cycle, and the forced write keeps every
record that leaves the flops in the SRAM. A read held back by it is made in
a later cycle.
