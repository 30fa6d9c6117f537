================================
lilypad-phb design specification
================================

lilypad-phb parks packets between the flow parser and the egress scheduler of the 400G deep-inspection
processor until the inspection engines rule on their context. It is built as four identical slices
(``phb_slice``), hardened once and placed four times under a top (``lilypad_phb``) that holds the context
directory, the verdict port, the timeout scanner, the register port and the memory BIST controller.
Everything runs on ``clk_core`` at 800 MHz except the register port, which is on ``clk_reg`` at 100 MHz.
The kit is ASAP7 and the flow is OpenROAD-flow-scripts with our own hooks.

Every port, message, register, collision outcome and error case is given in *lilypad-phb interfaces*.
This document does not repeat them. It gives the design behind them, its sizes and margins, and the
physical plan.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed
     - cells (estimate)
     - SRAMs
   * - slice
     - ``phb_slice``
     - 4 times
     - 24,000
     - 8 x fakeram_256x128 (data banks), 1 x fakeram7_256x32 (link), 2 x fakeregfile_128x64 (flow table)
   * - top
     - ``lilypad_phb``
     - once
     - 15,000 of its own
     - 4 x fakeram7_256x32 (context directory)

The block has 4 x 24,000 + 15,000 = 111,000 cells placed, 39,000 of them unique, and 4 x 11 + 4 = 48 SRAMs.
SRAMs, clock gates and synchronizers are always instantiated through wrappers.

Function
========

A packet arrives on a slice's ingress port with a 10-bit context tag. The slice stores it as 128-byte cells
and asks the top for the tag's context. The first packet with an idle tag opens a context on that slice,
with a flow that the slice allocates, and every later packet of the tag joins that flow's chain in arrival
order. The packets wait there until a verdict for the tag arrives at the verdict port, or until the timeout
scanner applies the context's default action.

A verdict does one of three things to every packet it covers:

- forward streams the packet out on the slice's egress port
- truncate streams the first L bytes and frees the rest unread
- drop frees all its cells unread

A verdict covers the packets whose lookups the directory served before it, which is the order in which
lookups and verdicts of one tag pass their directory bank. When a verdict leaves a flow's chain empty and no
packet of the tag is in reception, the slice closes the context and frees the flow. The next packet with
that tag opens a new context, which may be on another slice.

A packet whose tag is open on another slice is accepted and discarded. A slice with no free cell or no free
flow holds ``in_tready`` low and never drops a packet for lack of space, so the timeout bounds how long
it can stall. The longest packet stored is 9,216 bytes. Beats past that are accepted and discarded.

Main sizes
==========

Cells and banks
---------------

A cell is 128 bytes, eight beats of 16 bytes. Each data bank is a 256x128 macro, 256 rows of 16 bytes (4 KB),
and one row of each of the eight banks holds one cell, so a slice holds 256 cells x 128 B = 32 KB. The
slice has one sizing parameter, ``NUM_BANKS``, with 4 and 8 supported. The slice then holds
``32 * NUM_BANKS`` cells, 4 KB a bank. A 128-byte cell divides evenly only over 4 or 8 banks, so values 5
to 7 are not supported. ``NUM_BANKS`` is set after the first synthesis, to come nearest 24,000 cells a slice
with the SRAMs counted as part of the size. Cell pointers stay 8 bits wide at either value.

The longest packet is 9,216 B = 72 cells = 576 beats, a little over a quarter of a slice's cells.

Link word
---------

The link memory (256x32, single port) holds one word a cell.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - note
   * - next cell
     - 8
     - pointer to the next cell of the chain
   * - byte count
     - 7
     - bytes in the cell minus one (1 to 128)
   * - end of packet
     - 1
     - the cell is the last of its packet
   * - start bank
     - 3
     - bank of the cell's first beat

That is 19 of the 32 bits. The remaining 13 bits are written as zero and never read.

Flow word
---------

The flow table is two 128x64 two-port macros, 128 flows each, one 64-bit word a flow.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - note
   * - head
     - 8
     - first cell of the chain
   * - tail
     - 8
     - last cell of the chain
   * - head start bank
     - 3
     - so the first data read needs no link read
   * - tail byte count
     - 7
     - so a join rewrites the old tail's link word without reading it
   * - tail start bank
     - 3
     - for the same rewrite
   * - packet count
     - 9
     - 0 to 256, since every packet takes at least one cell
   * - context tag
     - 10
     - tag of the context open on the flow
   * - open epoch
     - 8
     - epoch the directory gave at the open
   * - state
     - 2
     - idle, open, or open with a walk in progress

The fields add up to 8 + 8 + 3 + 7 + 3 + 9 + 10 + 8 + 2 = 58 bits, and 6 bits of the word are unused.
An armed truncate needs its 14-bit length as well, which does not fit, so the armed state is kept in the
reception slots instead (see ingress). Which flows are allocated is a 256-bit map in flops.

Directory word
--------------

The context directory is four 256x32 banks, 1,024 contexts. Tag bits [1:0] select the bank and bits [9:2]
the row. Each entry holds slice (2 bits), flow (8), open epoch (8), arrival stamp (12) and default action
(2), which is 2 + 8 + 8 + 12 + 2 = 32 bits. The field order is the one that ``DIR_ENTRY`` shows.

Maps in flops
-------------

State that must be right after any reset is kept in flops, so SRAM contents never need clearing and are
never read before they are written:

- the free map of each slice, 256 bits
- the flow allocation map of each slice, 256 bits
- the directory's valid map, 1,024 bits, which answers open or idle without a bank read
- the directory's ruled map, 1,024 bits, set by each verdict so that a verdict costs no bank write

Stamp and prescaler
-------------------

The time base is a 12-bit tick counter, advanced once every ``PRESCALE + 1`` cycles. The stamp is that
counter's value, and the age of a context is the difference of the two modulo 4,096 ticks. ``TIMEOUT`` is
11 bits, so no enabled timeout exceeds 2,047 ticks. A context that was not expired at one visit of the
scanner is at most 2,047 ticks old then. The difference stays exact while the true age stays below 4,096
ticks, so the scanner must come back to every open context within 4,096 - 1 - 2,047 = 2,048 ticks.

In the worst case all 1,024 tags are open and every bank is busy. Each bank has its own scanner, which
steps through its 256 rows. A visit costs a read slot and, when the context is ruled or expired, a write
slot, and the scanner is served within about 50 cycles for each, so one sweep takes at most
256 x (49 + 52), about 26,000 cycles. A tick must therefore be at least 26,000 / 2,048, about 13 cycles,
which is ``PRESCALE`` of 12 or more. The reset value of 255 (256 cycles a tick, 320 ns) leaves a factor of
twenty. With it, the longest timeout is 2,047 x 320 ns = 655 us.

The bound covers visits, not dispatches. A timeout issue needs a credit of its slice, and the bank's
scanner waits at that context until it has one. While a slice's egress is held, that scanner stops, and
the other contexts of its bank are visited late, by as long as the hold lasts. Their ages can then alias,
so a timeout can come up to one stamp period late. Nothing is lost or released twice.

The open epoch is 8 bits, counted per slice at each open. A verdict is checked against its flow when the
slice takes it from its FIFO, so the epoch must tell apart the contexts that a flow held while the verdict
waited. It can fail only when 256 opens on the slice pass while one verdict waits, and in that time its tag
is closed and reopened on the same flow. This needs the FIFO held for hundreds of cycles, with egress held
and single-cell contexts arriving, and is listed in the design review as an open weakness.

Slice pipeline
==============

The slice takes one beat a cycle in and gives one beat a cycle out at the same time. The write side places
beats in a global rotation across the N banks. Beat k of a cell whose first beat is in bank s goes to bank
(s + k) mod N, at row (8/N)c + ((s + k) div N) mod (8/N), where c is the cell number. With eight banks
that is row c in every bank. With four banks the slice has 128 cells and a cell takes two rows of each
bank, rows 2c and 2c + 1. The start bank of each cell is kept in its link word and, for the head and
tail cells, in the flow word.

Ingress
-------

Beats enter through a skid buffer, so ``in_tready`` can come from a register. At the first beat of a packet
the slice needs a free cell, a free flow and a free lookup identifier. It takes a reception slot, whose
number is the lookup identifier, marks a free flow in use as the candidate for a new context, and sends
the lookup. It
goes on writing beats while it waits for the answer. The candidate goes back to the free pool on any answer
but new, so two outstanding lookups never offer the same flow.

Up to four lookups of a slice are outstanding, one for each reception slot. A packet is in reception
from its first beat until it joins its flow's chain. It joins when its last beat has been written and its
answer has arrived, and packets join in the order of their first beats, so each chain is in arrival
order. A lookup takes about five cycles there and back, longer than a 64-byte packet of four beats. With
four identifiers, line rate holds while the round trip stays under 4 x 4 = 16 cycles.

A reception slot holds the packet's tag, head and tail cells, the tail's byte count and start bank, the
answer (kind, flow, epoch) and the armed state (armed flag, action, length). A packet answered mismatch is
stored like any other and joins as a chain of its own, which the drop walker frees unread. A packet longer than 9,216 bytes is stored up to that byte and joins as
a packet of 72 cells. Its later beats are accepted and not written.

Cell allocator
--------------

The free map is 256 bits in flops, one bit a cell. A find-first search picks the next free cell one cycle
ahead and keeps it in a register, so the write path never waits for the search. Cells are freed by the
walkers, at most two a cycle, and the map gives ``evt_cells_used``.

Bank write scheduler
--------------------

The eight banks are single port. Reads have priority. A write that meets a read at its bank waits in a
one-entry holding register, and is issued in the next cycle in which its bank is free of a read. Because
the rotation sends consecutive beats to consecutive banks, a read blocks at most one of the two pending
writes (the held one and the new one), so the other is issued and ingress keeps one beat a cycle.

A read never needs a bypass from the holding register. A packet joins only once the holding register
holds no beat of it, and walkers read only packets that have joined. This is the one stall that the bank
scheduler adds.

Link memory and its port priority
---------------------------------

Ingress writes each finished cell's link word, and at a join rewrites the old tail's word with the new
packet's head as its next cell. The old tail's byte count and start bank come from the flow word, so
the rewrite needs no read. Both walkers read link words.

The port has one access a cycle. The priority is ingress, then the stream walker, then the drop walker.
Grants are decided one cycle ahead from registered requests, so no arbitration sits in the drop walker's
loop. The budget at line rate with 64-byte packets is below. The drop walker gets a quarter of the cycles,
which is exactly the rate at which ingress makes cells, so drops keep up with arrivals.

.. list-table::
   :header-rows: 1

   * - user
     - accesses a packet
     - share of cycles
   * - ingress, the cell's own word
     - 1
     - 0.25
   * - ingress, the old tail's word at a join
     - 1
     - 0.25
   * - stream walker, one read a cell
     - 1
     - 0.25
   * - drop walker
     - what is left
     - 0.25

Flow table and the read-modify-write stage
-------------------------------------------

Every flow-table write goes through one read-modify-write stage. Ingress joins (new tail, count up),
walker updates (new head, count down) and opens and closes are
applied to the current value of the word. A same-flow bypass forwards a word still on its way into the
macro to the next update of the same flow, so no update works on a stale copy.

A walker does not carry the head it started with to its final write. It takes the final head from the
link word of its last cell, read after every join that came before the final write, so a packet that
joins during a walk is never cut off.

Release engine and verdict FIFO
-------------------------------

Dispatched verdicts enter a 16-entry FIFO in arrival order, which matches the top's 16 credits. The slice
returns a credit (``vd_credit``) each time an entry leaves it. When the FIFO is empty and the walkers are
idle, a verdict bypasses it.

Each verdict is decided when the slice takes it from the FIFO. The slice reads the flow word through the
read-modify-write stage, and then:

- a verdict whose flow is not open, or whose tag or epoch differs from the flow's, is discarded and
  counted as stale
- every packet of the chain is covered, up to the chain's tail at that moment (the verdict's cut)
- every packet of the same context in reception whose answer has arrived, and which no earlier verdict
  armed, is armed with the verdict's action and length; it is released when it joins
- a verdict that covers nothing and arms nothing is counted as empty

Answers reach the slice no later than a verdict that the directory served after them, so a verdict never
overtakes the answer of a packet that it covers. Because coverage is decided when the verdict is taken, a
verdict that waits in the FIFO also covers packets of its context that joined while it waited. Packets
that join after it is taken belong to a later verdict or to the timeout.

Entries leave the FIFO in order. Forward and truncate entries go to the stream walker and drop entries to
the drop walker, and the two walkers run at once on different flows. An entry whose flow the other walker
holds waits until that walker is done. This can stall the FIFO behind it while egress is held, and the
top's credits then stop the verdict port.

When a walk leaves the chain empty and no packet of the tag is in reception, the slice sends the close
(tag only) and frees the flow in the same cycle.

Stream walker
-------------

The stream walker walks its entry's packets from the flow's present head to the cut. For each cell it
reads the data beats from their banks, one a cycle, and the cell's link word, one read a cell, to find
the next cell. It frees each cell after its last beat is read. For truncate it stops reading data after L
bytes of each packet and hands the rest of that packet's cells to the drop walker. A truncate length of
0 releases nothing of the packet, which is freed as a drop and counted as one. A length at or beyond the
packet's size releases it whole and counts it as forwarded. The bank read of the head cell uses the head
start bank from the flow word, so the first beat needs no link read.

Drop walker and its one-cycle loop
----------------------------------

The drop walker frees every cell from the head to the cut, or a handed-over run of cells, without reading
data. It follows one link a cycle whenever it has the link port. Its loop is:

- the link memory read
- the compare of the present cell with the last cell it may free, the cut as the verdict saw it, while a
  join may be rewriting that cell's link word
- the next-address mux, whose hold select is registered
- the collar's 2:1 mux in front of the link memory

This path must close in one cycle at the slow corner, so nothing else is placed in it. The compare looks
at the next pointer as it leaves the link memory and sets the registered hold select when that pointer
is the cut. The walker therefore frees the cut cell and stops there without using its link word, which a join
may be rewriting in the same cycle.

Egress
------

The read side is an 8:1 crossbar of 128 bits from the bank outputs into a crossbar register, then an
output FIFO of four entries. ``out_tready`` reaches the slice 850 ps after the clock and only feeds the
FIFO's output register. When it falls, up to three beats are already on their way (just issued, on a bank
output and in the crossbar register). Bank reads are therefore issued only against a registered count of
free FIFO entries, and the four entries hold every beat already read. TKEEP is all ones but on a last
beat, where it follows the byte count or the truncate length, and TLAST marks the end of the packet or of
its cut part. ``out_tuser`` carries the tag on every beat.

BIST collars
------------

Each of the 11 SRAMs has a collar in front of it. The functional side is a plain 2:1 mux selected by
the static ``bist_mode``, and the BIST side is registered. So the collar adds no register stage to a
functional path, and the drop-walk loop and the verdict latency are unchanged. Each collar compares its
macro's read data with the pattern one cycle after the read and sets a sticky fail bit, which
``bist_clear`` clears and the functional reset does not. The collars of the two flow-table macros take
only rows with bit 7 low.

Top units
=========

Context directory
-----------------

The directory has four 256x32 banks, and ``tag[1:0]`` selects the bank. A lookup of an idle tag opens it with one bank write (new). A lookup
of an open tag reads the entry (hit on the same slice, mismatch on another). A close carries only the
tag, because a slice closes only a context open on itself. It clears the valid bit, a flop write, in the
cycle after it arrives, ahead of any lookup that arrives in that cycle or later. A verdict reads the entry and sets the ruled bit. The open
epoch comes from a per-slice counter of opens.

Each bank has its own request queue for lookups and verdicts, served one a cycle in arrival order, and
requests that arrive in one cycle go verdict first, then slices in index order. Lookups, closes and
verdicts for one tag use the same bank, so their order holds. A verdict takes its valid-map check in its
bank slot, so it sees every close and open that the bank served before it. A lookup is taken
(``ctx_lookup_ready``) only while its bank's queue has room. The scanner and the register port use idle
slots, and each is given a slot after 63 cycles of waiting however busy the bank is.

A context of one packet costs one open write and one verdict read, and each further packet costs a hit
read. With one context a packet at line rate on four slices (64-byte packets, one packet a cycle at the
top) that is two accesses a cycle over four banks, 0.5 a bank, while tags spread over the banks. A stream
whose lookups and verdicts load one bank beyond one access a cycle is limited by that bank. If every tag
falls in one bank, the block runs at one single-packet context every two cycles, half of line rate for
64-byte packets.

Verdict port and credits
------------------------

The verdict port has a skid register, then the bank queue, the valid map and the bank read, then
dispatch of tag, flow, epoch, action and length to the slice that the entry names. A verdict with the
reserved action, or for a tag that is idle in its bank slot, is discarded and counted at the top.

The top keeps a credit count for each slice's 16-entry verdict FIFO. A credit is taken at dispatch and
comes back with each ``vd_credit`` pulse. ``vd_ready`` comes from a register, because its 680 ps budget
leaves 535 ps for the flop and the wire to the north edge, and no room for logic. The target slice is known only after
the bank read, so ``vd_ready`` is set for the next cycle only while every slice holds more credits than the
verdicts that might still be dispatched to it (those accepted and not yet dispatched, and one that may be
accepted in this cycle). It also falls while any bank queue lacks room for those verdicts. Dispatch then
never waits, and the verdict path from bank slot to slice has a fixed length.

Timeout scanner
---------------

The scanner steps through the open contexts, skipping idle tags in the valid map, and reads each in an
idle slot of its bank. A ruled context is restamped and its ruled bit cleared. An unruled context older
than ``TIMEOUT`` gets its default action as a verdict (with ``DEFAULT_LENGTH`` for a truncate) and is
restamped. The timeout verdict takes its slice's credit at the write slot and then the same fixed path
as a port verdict. It is dropped there if the context has closed, or a verdict ruled it, since the scanner
read it. A verdict for the same tag that passes the directory stage before the
scanner's candidate cancels the candidate. ``TIMEOUT`` of 0 stops the scanner. The timeout measures time
since the last ruling to within one sweep.

Register bridge and register file
---------------------------------

The pins run a four-phase request and acknowledge handshake on ``clk_reg``. The bridge registers the
request and passes it to ``clk_core`` as a toggle through a two-flop synchronizer, with address, data
and direction held stable until the access completes. The core performs the access and echoes the toggle
back through a two-flop synchronizer into ``clk_reg``, where it raises ``reg_ack``. The core half of the
bridge (request synchronizer, request seen, echo toggle) is reset by ``rst_reg_n`` synchronized into
``clk_core``, not by the core reset. A core reset therefore never moves the echo toggle, so the bridge never
takes a stale echo for a new acknowledge, and an access pending during a core reset is performed once after
it. This replaces the plan's synchronized core reset state in ``clk_reg``, which can miss a four-cycle core
reset (5 ns, under one ``clk_reg`` period).
An access takes four to five ``clk_reg`` cycles (the request register, a few core cycles, two cycles to
synchronize the echo and the ``reg_ack`` register), and a ``DIR_ENTRY`` read up to 64 core cycles more
for its bank slot.

The register file is on ``clk_core``. It holds control, default actions, timeout and prescaler, the event
counters, occupancy, directory debug access and BIST control and status.

Counters
--------

Each slice sends a pulse for each of its eight events, and its occupancy. The top counts 8 x 4 = 32 slice
events and 8 of its own, in 40 wrapping counters of 32 bits. A register write and an increment
in the same cycle leave the written value plus that increment.

MBIST controller
----------------

The controller runs March C- at speed over all 48 SRAMs at once.

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations
   * - 0
     - either
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - either
     - r0

That is 10 operations a row, 10 x 256 = 2,560 accesses, about 3.2 us at 800 MHz. The data backgrounds are
all zeros and all ones, as the collars compare. The same row address goes to every collar. The 128-row
flow-table macros skip rows with bit 7 high, so they are idle for half of each element. A run starts on
a rising ``mbist_mode`` or a write of ``BIST_CONTROL.start``. From its start to ``mbist_done`` the
functional logic of both levels is held in reset with its ports idle, and ``bist_mode`` is raised before
the first access and lowered after the last, so the collars' select never changes in a cycle that
accesses an SRAM. The register file and the bridge stay live, so ``BIST_STATUS`` can be polled. The fail
bits and ``mbist_done`` are kept in flops that the held reset does not clear. ``mbist_fail`` is the OR of
the 48 fail bits.

Throughput
==========

One beat of 128 bits a cycle at 800 MHz is 128 x 800 x 10^6 = 102.4 Gb/s each way for each slice, and
409.6 Gb/s for the four slices, which carries the 400G traffic. A 64-byte packet is four beats, so a slice
takes one such packet every four cycles (200 Mpps), and the block one a cycle.

Line rate holds for packets of 64 bytes and more because:

- the write scheduler keeps one write a cycle
- the link port needs three of its four cycles for a 64-byte packet and leaves a quarter for drops
- four lookup identifiers cover a round trip of up to 16 cycles
- the directory needs 0.5 accesses a bank a cycle while tags spread over the banks

Shorter packets are accepted at a lower rate. A packet of one cell costs up to three link accesses (its
own word, the old tail's rewrite and one walker read) however short it is, so the link port takes at most
one such packet every three cycles. Packets of 48 bytes then still run at one beat a cycle, 32-byte packets
at two beats in three cycles (68 Gb/s) and 16-byte packets at 34 Gb/s.

The workload run measures the ingress and egress rates, which must be at least 102 Gb/s each.

Floorplan
=========

Slice
-----

The slice core is about 178 x 172 um on M1 to M6, near square, at 54% utilization counted as OpenROAD
counts it (cells and macros over the core). Its I/O edge is the south edge in R0. The macro areas are:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 8
     - 11,235.8
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 1
     - 351.1
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 2
     - 561.8
   * - total
     -
     - 11
     - 12,148.8

The core is 178 x 172 = 30,616 um2, and the macros take 39.7% of it. At 54% the standard cells get
0.54 x 30,616 - 12,149 = 4,384 um2, which is 0.18 um2 a cell at 24,000 cells. The first synthesis gives
the real area, and the outline is then resized to hold 54%.

The eight banks stand in a row along the north edge as four mirrored pairs. The pins of a bank are all on
one long side, on M4, so the two banks of a pair face each other across a shared pin channel of 10 um. The
row is 4 x (2 x 16.72 + 10) = 173.8 um wide, which sets the slice's width. The banks block M1 to M4 only.
Their 534 signal pins leave a pair through the channel on M3 and M5 and over the two banks on M5, after a
short jog on M6. At the south edge of the row that is 277 M3 and 208 M5 tracks in the channel and 2 x 348
M5 tracks over the banks, 1,181 in all, so the pins use under half of them before the power straps are
taken out. The banks are flush with the north core edge, because rows under 14 um would get no taps.

Below the row, 172 - 84 = 88 um remain. The write fan-out and the read crossbar sit below the centre of the
row, the ingress logic west of them and the egress logic east. The link and flow-table macros stand beside
the release engine near the I/O edge.

The slice has 484 signal pins, all on its 178 um south edge:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - place on the south edge
     - um a pin
   * - ``in_*``
     - 157
     - west third
     - 0.38
   * - ``out_*``
     - 157
     - east third
     - 0.38
   * - ``clk_core``, ``rst_core_n``, ``ctx_*`` (54), ``vd_*`` (44), ``evt_*`` (26), ``cfg_*`` (2),
       ``bist_*`` (24), scan and test (18)
     - 170
     - middle third
     - 0.35

At 0.35 to 0.38 um a pin there are seven or more 48 nm tracks a pin.

Top
---

The top is a 1.5:1 rectangle, taller than wide, about 372 x 558 um on M1 to M7, with M8 and M9 for power
only. Two slices stand above and two below a horizontal spine. The upper pair is in R0 and the lower pair
in MX, so every slice faces the spine with its I/O edge. The sizes follow from the slice:

- width: 2 x 178 + 12 (channel) = 368 um, and 2 um of margin on each side gives 372 um
- height: 1.5 x 372 = 558 um
- spine: 558 - 2 x 172 = 214 um tall

The channel between the two slices of a row is 12 um, the limit that the requirements set. It carries
the clock trunk and the north signals. The slices use nothing above M6, so the top routes over them on M7
alone, which runs north and south.

The spine holds the top logic and the four directory macros (4 x 351.1 = 1,404 um2) at its centre, and
carries the ingress buses from the west edge and the egress buses to the east edge. Its height is set by
the outline and not by the logic, so it is sparse. Its spare area takes no logic that the function does
not need. The area of the top is 207,576 um2. The slices take 122,464 um2 (59%) and the spine 79,608 um2.

.. list-table::
   :header-rows: 1

   * - edge
     - signal pins
     - length (um)
     - um a pin
     - note
   * - west
     - 628 (``in_*``)
     - 214 (spine end)
     - 0.34
     - seven M4 tracks a pin
   * - east
     - 628 (``out_*``)
     - 214 (spine end)
     - 0.34
     - seven M4 tracks a pin
   * - north
     - 118 (``vd_*`` 34, ``reg_*`` 80, clocks and resets 4)
     - 372
     - 3.2
     - reach the spine on M7 over the slices and the channel
   * - south
     - 77 (scan 74, BIST 3)
     - 372
     - 4.8
     -

The 1,256 ingress and egress wires run along the spine on M4 and M6, which have 4,458 and 3,343 tracks
across its 214 um, so the buses use about 16% of those tracks. The north signals need 118 of the 187 M7
tracks of the 12 um channel even if none crossed the slices.

Clocking
========

The ``clk_core`` pin is at the centre of the north edge. Its trunk runs down the channel to the centre of
the spine and splits symmetrically to the four slice clock pins, which lie at the middle of each slice's
I/O edge, and to the top's own sinks. The trunk is 558 - 279 = 279 um long and each branch
95 + 107 = 202 um, about 480 um from the pin to each slice pin.

The insertion budget is 265 ps from the pin to a slice's clock pin and 330 ps inside a slice, 595 ps in
all, which is the cap on the insertion delay from the block's clock pin to any flop or macro. The
platform's clock wire estimate of 51 ohm/um would cost about 330 ps on the 480 um path alone, over the
265 ps share. The trunk and branches are therefore routed on M6 and M7 with large buffers, and the flow's
clock wire estimate at the top is set to those layers. Inside the slice the estimate is set to the layer
that carries the tree's long branches, in place of the platform's default.

The top's own sinks are balanced to the slices' sinks, and the insertion of the four slices must spread no
more than 100 ps. The slices are one abstract placed four times, so their inner insertion is equal, and
the spread comes from the top's four branches. The top is built against the routed slice's abstract,
never a pre-route one. The SRAMs are balanced with the flops around them, not on a tree of their own.

``clk_reg`` reaches only the register bridge. It is asynchronous to ``clk_core`` in ``func`` and
``mbist``. Every crossing goes through a two-flop synchronizer and is bounded to one ``clk_core`` period
(1.25 ns) with ``set_max_delay -ignore_clock_latency``, and its hold check is cut. In ``shift`` both clocks
come from the tester at 100 MHz in phase, and a chain that changes domain does so through a lockup latch.

The insertion and skew are measured on the routed top by our own script, and the figures go into runs/.

Power
=====

The top grid is M7 straps down to the slices' M6 pins, and a mesh on M8 and M9, which carry nothing else.
It is fed from bumps at 50 um pitch, alternating VDD and VSS over the whole die. We take each bump as a
20 um opening on the M9 straps beneath it, since the requirements give no size. On the 372 x 558 um die
that is a 7 x 11 array of 77 sites, 38 or 39 a rail.

The static drop is linear in the current, so the limit of 3% at 1.25 times the power-virus power is
3% / 1.25 = 2.4% at the virus's own power, which is what sign-off computes. The drops of the two levels
add, and we share the 2.4% as follows:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.63 V (SS)
     - reason
   * - top
     - 1.4%
     - 8.8 mV
     - M8 and M9 can be made as wide as the drop needs
   * - slice
     - 1.0%
     - 6.3 mV
     - the banks, the crossbar and the clock buffers meet there on M1 to M6

The drop is computed at the SS corner on the power-virus workload, with each fakeram_256x128 at 6 mW and
each smaller macro at 3 mW. That is 8 x 6 + 3 x 3 = 57 mW of macros a slice and 4 x 3 = 12 mW at the top,
240 mW for the block. These macro powers are estimates, and every drop figure that rests on them is marked
as an estimate. The expected hot spots are where the eight banks meet the read crossbar and where the
clock tree packs buffers. Straps and vias are added there and clock buffers spread, with setup and hold
still met in every mode.

Timing budgets
==============

Targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at FF. Uncertainty is 35 ps for
setup and 10 ps for hold in every mode. Port budgets count from the mean clock arrival, and the reverse
signal of each interface takes the same figure. Ingress and egress data are registered inside the slice
at its pins, with no top register, so the top's share of those paths is wire and buffers.

.. list-table::
   :header-rows: 1

   * - ports
     - level
     - input and output delay (ps)
     - left inside the level (ps)
     - top's share (ps)
   * - ``in_*``
     - top
     - 500
     - 715
     - 800 - 500 = 300
   * - ``in_*``
     - slice
     - 800
     - 415
     -
   * - ``out_*``
     - top
     - 560
     - 655
     - 850 - 560 = 290
   * - ``out_*``
     - slice
     - 850
     - 365
     -
   * - ``vd_valid``, ``vd_ready``, ``vd_data``
     - top
     - 680
     - 535
     -
   * - ``reg_*`` (``clk_reg``)
     - top
     - 5,000
     - 4,965
     -
   * - other top ports
     - top
     - 625
     - 590
     -
   * - ``ctx_*``, ``vd_*``, ``evt_*``
     - slice
     - 625
     - 590
     - 625
   * - ``bist_*``, ``cfg_*``
     - slice
     - 625
     - 590
     - 625
   * - ``rst_core_n``
     - slice
     - 625 (input)
     - 590
     - 625
   * - every port in ``shift``
     - both
     - 5,000
     - 4,965
     -

"Left inside" is the period less the budget and the setup uncertainty, for example 1,250 - 500 - 35 =
715 ps. The slice budgets are our first partition and are confirmed by flat timing across both levels.

Verdict latency
---------------

A verdict must reach the first released beat at the egress port in at most 12 cycles without contention.
We count clock edges from the edge that accepts the verdict (cycle 0) to the edge that accepts the first
egress beat.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - verdict register, valid map, directory bank address
   * - 2
     - directory read
   * - 3
     - dispatch register at the top
   * - 4
     - slice verdict register, FIFO bypassed
   * - 5
     - flow-table read, verdict decided
   * - 6
     - head cell's data read (start bank from the flow word) and its link read
   * - 7
     - crossbar register, into the output FIFO (bypassed when empty)
   * - 8
     - ``out_tvalid`` at the pin, first beat accepted at the end of the cycle

That leaves four of the 12 cycles for timing fixes. The collars add no stage. The workload run prints the
measured latency, which must be at most 12.

Resets
======

The resets are ``rst_core_n`` and ``rst_reg_n``, active low, and the clocks run during reset. Each pin is
synchronized in its own domain on both edges, so reset reaches every flop synchronously. Every flop but
the synchronizers has a synchronous reset, because ASAP7's scan flops have none. The slices take the top's
synchronized ``rst_core_n`` through a register, timed as a normal input, so a slice enters and leaves
reset one cycle after the top.

No port accepts a transfer while the logic behind it is in reset:

- ``in_tready``, ``vd_ready`` and ``out_tvalid`` are gated directly by the synchronized reset
- clock gates are held open during reset, so gated registers are cleared too
- the register port neither acknowledges nor completes an access while the core is in reset

The top leaves reset two cycles before the slices. After a reset every tag is idle, so the top dispatches nothing
until a lookup from a slice that is out of reset has opened a context, and a verdict accepted in the
cycle between the two releases is discarded as idle.

A reset of ``clk_core`` alone clears the slices, the directory's valid and ruled maps, the counters, the
register file and the BIST state. A register access pending at that time is held, and completes once after
the core leaves reset, against the reset register values.

A reset of ``clk_reg`` alone clears the bridge. An access that it interrupts completes whole in the core
or not at all, and is never acknowledged. The toggle handshake, with the core half of the bridge on the
register reset, keeps a stale acknowledge from being taken for a new one.

BIST entry holds the functional logic of both levels in reset from the start of the run to
``mbist_done``, with its ports idle. At the end it leaves that reset in its reset state, since SRAM contents
are never read before they are written. The BIST result survives until the next start or a core reset.

Scan entry needs no reset. During shift the port outputs follow the chain contents and carry no
transfers. Shift destroys every flop's state, the register file's included, so after ``scan_en`` and
``test_mode`` fall both resets must be applied before any transfer.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - ``clk_core``
     - ``clk_reg``
     - timed
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, ``mbist_mode`` = 0
     - 1.25 ns
     - 10 ns, asynchronous
     - functional paths, collars on their functional side
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - 10 ns
     - 10 ns, in phase
     - scan chains, clock gates held open by their test enable
   * - ``mbist``
     - ``mbist_mode`` = 1, ``scan_en`` = 0, ``test_mode`` = 0
     - 1.25 ns
     - 10 ns, asynchronous
     - collars on their BIST side at speed

There are eight balanced scan chains a slice and four at the top, 36 in all. Clock gates are
``ICGx1_ASAP7_75t_R`` behind a wrapper, with the test enable on ``scan_en``. No chain ends on the first
stage of a synchronizer.

A BIST run started from the register in ``func`` is timed by the ``mbist`` mode, because ``bist_mode``
changes only while no SRAM is accessed.

Protocol models
===============

The chain protocol is checked in two Murphi models, which ``make model`` runs outside CI. One covers the
messages between the slices and the directory, the other the slice's flow-table pipeline cycle by cycle.
Their notes follow.

.. include:: protocol_models.rst

RTL freeze
==========

The RTL is not frozen yet. The sizes and budgets above are the planned ones, and ``NUM_BANKS`` is still to
be set from the first synthesis. At RTL freeze the outline joins the specification's limits and coverage
joins the checks run on every landing.
