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
     - cells (synthesized)
     - SRAMs
   * - slice
     - ``phb_slice``
     - 4 times
     - 24,000
     - 29,205
     - 8 x fakeram_256x128 (data banks), 1 x fakeram7_256x32 (link), 2 x fakeregfile_128x64 (flow table)
   * - top
     - ``lilypad_phb``
     - once
     - 15,000 of its own
     - 35,284 of its own
     - 4 x fakeram7_256x32 (context directory)

The block has 4 x 29,205 + 35,284 = 152,104 cells after synthesis, 64,489 of them unique, against the
estimate of 111,000 and 39,000, and 4 x 11 + 4 = 48 SRAMs. The counts are standard cells only, as the flow
synthesizes each level at commit ae8757b, and placement adds buffers, the clock tree and hold cells to them.
The top's estimate is passed by its context directory alone (see cell counts). SRAMs, clock gates and
synchronizers are always instantiated through wrappers.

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

A verdict covers the packets of its context whose lookup answers reached the slice before the verdict did.
Answers and verdicts of one tag reach the slice in the order in which their directory bank served them, so
this is the directory's order, however long the verdict then waits in the slice. A packet answered later
waits for the next verdict or the timeout, even if it joins the chain while the verdict waits. When a
verdict leaves its flow without packets and no packet of the tag is in reception, the slice closes the
context and frees the flow at once, while the walk goes on. The next packet with that tag opens a new
context, which may be on another slice.

A packet whose tag is open on another slice is accepted and discarded. A slice with no free cell or no free
flow holds ``in_tready`` low and never drops a packet for lack of space, so the timeout bounds how long
it can stall. The longest packet stored is 9,216 bytes. Beats past that are accepted and discarded up to
the packet's last beat, so a lost ``in_tlast`` merges two packets into one that is cut the same way.

Main sizes
==========

Cells and banks
---------------

A cell is 128 bytes, eight beats of 16 bytes. Each data bank is a 256x128 macro, 256 rows of 16 bytes (4 KB),
and one row of each of the eight banks holds one cell, so a slice holds 256 cells x 128 B = 32 KB. The
slice has one sizing parameter, ``NUM_BANKS``, with 4 and 8 supported. The slice then holds
``32 * NUM_BANKS`` cells, 4 KB a bank. A 128-byte cell divides evenly only over 4 or 8 banks, so values 5
to 7 are not supported. ``NUM_BANKS`` is eight, which gives the 48 SRAMs of the
requirements. Four banks would come nearer the estimate of 24,000 cells a slice (24,326, see cell counts),
but they halve a slice's cells and would place 32 SRAMs. Cell pointers stay 8 bits wide at either value.

The longest packet is 9,216 B = 72 cells = 576 beats. That is 28% of the 256 cells at eight banks and 56%
of the 128 at four, so a packet in reception never needs more cells than a slice holds. Every other cell
is then in a chain, in a walk or in a finished packet that joins once its answer arrives, and verdicts and
timeouts free it. This is what lets the timeout bound a stall for cells.

Link word
---------

The link memory (256x32, single port) holds one word a cell.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - note
   * - 7:0
     - next cell
     - first cell of the next packet after an end of packet, else the packet's next cell
   * - 14:8
     - byte count
     - bytes in the cell minus one (1 to 128)
   * - 15
     - end of packet
     - the cell is the last of its packet
   * - 18:16
     - start bank
     - bank of the cell's first beat

That is 19 of the 32 bits. The remaining 13 bits are written as zero and never read. The next cell of a
packet's last cell is written as zero and is meaningful only once a later packet of the chain has
rewritten it at its join.

Flow word
---------

The flow table is two 128x64 two-port macros, 128 flows each, one 64-bit word a flow. Flow bit 7
selects the macro.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - note
   * - 7:0
     - head
     - first cell of the chain
   * - 15:8
     - tail
     - last cell of the chain
   * - 18:16
     - head start bank
     - so the first data read needs no link read
   * - 25:19
     - tail byte count
     - minus one, so a join rewrites the old tail's link word without reading it
   * - 28:26
     - tail start bank
     - for the same rewrite
   * - 29
     - filled
     - the chain holds at least one packet
   * - 37:30
     - head next
     - first cell of the second packet, kept while the head cell is a whole packet
   * - 47:38
     - context tag
     - tag of the context open on the flow
   * - 55:48
     - open epoch
     - epoch the directory gave at the open
   * - 62:56
     - head byte count
     - minus one, for the first beat's TKEEP and TLAST
   * - 63
     - head ends packet
     - the head cell is the last of its packet

The fields add up to 8 + 8 + 3 + 7 + 3 + 1 + 8 + 10 + 8 + 7 + 1 = 64 bits, the whole word. There is no
packet count or state field. Whether a flow is allocated or open is kept in two 256-bit maps in
flops, and whether a walk is in progress is known to the walkers. A verdict takes the whole chain when it
is decided (see the release engine), or a chain that was set aside for it, so the slice only needs to know
whether the chain holds a packet, which is the filled bit. When it is clear, head and tail are stale, and
the next join writes the whole word.

The head fields let the walker start in the cycle of the decision. Head byte count and head ends packet
give the first beat's TKEEP and TLAST. Head next gives the second packet's first cell when the head packet
is a single cell, so the walker does not wait for the head cell's link word. The armed state of a packet
in reception (action and a 14-bit length) does not fit, so it is kept in the reception slots (see ingress).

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
- the flow allocation map and the open map of each slice, 256 bits each
- the directory's valid map, 1,024 bits, which answers open or idle without a bank read
- the directory's ruled map, 1,024 bits, set by each verdict so that a verdict costs no bank write

Stamp and prescaler
-------------------

The time base is a 12-bit tick counter. Its prescaler counts cycles up from 0 and ticks when the count is
at or above ``PRESCALE``, so the counter advances once every ``PRESCALE + 1`` cycles. Because the count
is compared with the register rather than loaded from it, a new ``PRESCALE`` applies from the cycle after
the write. The stamp is the counter's value, and the age of a context is the current stamp minus the
entry's stamp, modulo 4,096 ticks. ``TIMEOUT`` is 11 bits, so no timeout exceeds 2,047 ticks.

The scanner runs whatever ``TIMEOUT`` holds, so a context opened while it is 0 is aged like any other.
At 0 it issues nothing, but it still folds the ruled bits, and it moves the stamp of an unruled context
whose age has reached 2,048 ticks to the current stamp minus 2,048 (the current stamp with its top bit
inverted). An age read at a visit is therefore exact while the true age is below 2,048 ticks, and 2,048
or more otherwise, so a context older than the timeout is expired at the first visit after ``TIMEOUT`` is
set. After any visit a context is at most 2,048 ticks old by its stamp. The difference stays exact while
that age stays below 4,096 ticks, so the scanner must come back to every open context within
4,096 - 1 - 2,048 = 2,047 ticks.

In the worst case all 1,024 tags are open and every bank is busy. Each bank has its own scanner, which steps
through its 256 rows. A visit costs a read slot and, when the context is ruled, expired or 2,048 ticks old,
a write slot. The scanner takes any slot once it has waited 48 cycles, and a write that issues a timeout may
wait up to three more cycles for its bank's turn, so a visit costs at most 49 + 52 cycles and one sweep at
most 256 x (49 + 52), about 26,000 cycles. A tick must therefore be at least 26,000 / 2,047, about 13
cycles, which is ``PRESCALE`` of 12 or more. The reset value of 255 (256 cycles a tick, 320 ns) leaves a
factor of twenty. With it, the longest timeout is 2,047 x 320 ns = 655 us.

The bound covers visits, not dispatches. A timeout issue needs two credits beyond the verdicts in flight
at every slice (see the verdict port), and a scanner with a timeout to issue waits at that context until
they are there. While any slice's verdict FIFO is held full by its egress, every such scanner stops, and
the other contexts of its bank are visited late, by as long as the hold lasts. Their ages can then alias,
so a timeout can come up to one stamp period late. Nothing is lost or released twice.

The open epoch is 8 bits, counted per slice at each open. It repeats after 256 opens of the slice,
counted from the context's own open and not from the verdict's dispatch, so a verdict for a context opened
long ago can meet its tag reopened on the same flow with the same epoch after a short wait in the FIFO. The
slice therefore does not rely on the epoch to find such a verdict. It marks every queued verdict of a flow
when a new context opens on that flow (see the release engine).

Cell counts
-----------

We count cells with ``make synth-breakdown``. It synthesizes the top with the top flow's sources, Liberty
files, cells kept out and ABC settings, with the slice a black box as in the flow, in two runs: one flat, as
the flow does it, and one with each unit below kept as its own module. ``make synth-breakdown-slice``
synthesizes the slice the same way. Both repeat the flow exactly. At commit 0c9dcbf the flat top has
34,246 cells and the slice 29,205, the figures of the flow's runs ``2026-12-23-top-repeaters`` and
``2026-12-23-port-buffers``. The verdict port's change in 5406a24 added 256 cells at the top, and the flow
synthesized 34,502 there. At ae8757b the flat top has 35,284 cells, the count of the flow's own synthesis
in the rebuild, although ``u_verdict`` kept apart has 100 cells fewer: the flat mapping of the whole top
moves by about 2% with small changes. The slice is as it was.

The top by unit at ae8757b follows. Macros are not counted: each bank holds one 256x32 SRAM, and the four
slices are black boxes.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - clock gates
     - logic
     - cells
   * - ``lilypad_phb`` itself
     - 0
     - 0
     - 17
     - 17
   * - ``u_reset``
     - 7
     - 0
     - 11
     - 18
   * - ``u_timebase``
     - 28
     - 0
     - 148
     - 176
   * - ``u_verdict``
     - 711
     - 20
     - 2,243
     - 2,974
   * - ``u_directory`` without its banks and scanners
     - 2,691
     - 0
     - 18,825
     - 21,516
   * - ``u_directory.gen_bank[b].u_bank``, each of 4
     - 14
     - 0
     - 105
     - 119
   * - ``u_directory.gen_bank[b].u_scanner``, each of 4
     - 40
     - 0
     - 385
     - 425
   * - ``u_bridge``
     - 121
     - 0
     - 428
     - 549
   * - ``u_registers``
     - 220
     - 0
     - 936
     - 1,156
   * - ``u_counters``
     - 1,376
     - 40
     - 5,454
     - 6,870
   * - ``u_mbist``
     - 73
     - 0
     - 161
     - 234
   * - units kept, in all
     - 5,443
     - 60
     - 30,183
     - 35,686
   * - flat, as the flow
     - 5,404
     - 60
     - 29,820
     - 35,284

The kept units add up to 402 cells (1.1%) more than the flat run. Of these, 39 are flops: the collars of
the four directory banks register the same BIST inputs, and the flat run merges them into one set. The rest
comes from mapping each unit on its own, with nothing optimized across its ports. At 5406a24 the same
difference was 3,472 cells, from a kept directory 2,086 cells larger. The table gives each
unit's share, and the flat run the size.

The top's estimate of 15,000 cells is passed by the context directory alone, which holds 23,692 of the
35,686 kept cells with its banks and scanners:

- The valid and ruled maps of the 1,024 contexts are flops, 2 x 4 x 256 = 2,048 of the directory's 2,691.
  Every bit has its own set, clear and reset logic, every bank decodes the closes of all four slices and
  the row of its pending write into 256 selects, and every slot reads both maps of its bank through a
  256-to-1 multiplexer. This logic makes up most of the directory's 18,825 logic cells.
- The event counters come next with 6,870 cells. Each of the 40 counters holds a low byte, a carry flag
  and 24 upper bits (1,320 flops in all) and has its own low-byte adder and write path, and the read port
  selects one of the 40 words.
- The verdict port's queues and credit counts take 2,974 cells, and the other units 2,150 together.

At four banks the slice synthesizes to 24,326 cells and 7 SRAMs (``make synth-breakdown-slice NUM_BANKS=4``
at 5406a24), against 29,205 cells and 11 SRAMs at eight.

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

A beat accepted at the pins goes into a pin register, then into a four-entry skid buffer in the next
cycle, and is taken from the skid head into the write register in the cycle after that. It reaches its
bank one cycle later, so the last beat of a packet is in a bank three cycles after it was accepted.
``in_tready`` comes from a register and is gated by the slice's registered reset. ``in_tvalid`` arrives
too late to reach that register through the skid count, so a beat is counted as soon as ready is high.
Ready stays high while the skid count after the edge, plus one for a beat that may be accepted, leaves an
entry free. When the intake stops, up to five more beats are accepted (the pin register and four skid
entries) before ``in_tready`` falls.

All intake conditions come from registers. A beat is taken in when its bank is not the bank of a beat
in the holding register and the link-word queue (four entries) has room. The first beat of a packet also
needs a free reception slot, a candidate flow, an offered cell and an empty lookup register. The eighth beat
of a cell that does not end the packet needs an offered cell, which becomes the next cell. Inside a packet
the intake stops for want of a cell, and for a cycle or two for a full link queue or a held beat's bank.

At the first beat the slice takes a reception slot, whose number is the lookup identifier, marks the
candidate flow in use and loads the lookup into a register at the pins, where it waits for
``ctx_lookup_ready``. The next first beat waits until that register is empty. A second register would let it
in earlier, but its lookup would then reach the directory later than the interface's six-cycle cover margin
allows after the first beat, so the slice keeps one. The candidate goes back to the free pool on any answer
but new, so two outstanding lookups never offer the same flow. A hit that finds a verdict of its flow
waiting in the FIFO keeps the candidate until the packet joins (see late packets). The flow search takes two
stages, so no candidate is offered for two cycles after a take. ``evt_flows_used`` counts allocated flows,
candidates of unanswered lookups and kept candidates included.

Up to four lookups of a slice are outstanding, one for each reception slot. A packet is in reception from
its first beat until it joins. It joins once its answer has arrived, its last beat is in a bank, its last
link word has been accepted by the link port and no beat of it is in the write or holding register. Slots
open and join in one rotation, so packets join in the order of their first beats. A join is offered from a
register and taken at most every other cycle, and not while an old tail's rewrite waits for the link port or
a run queue lacks room. Without contention at the top, an answer is in its slot six cycles after the first
beat is taken in, and a 64-byte packet leaves its slot about eight cycles after it took it. Four slots cover
a slot time of up to 4 x 4 = 16 cycles, so line rate holds with margin.

A reception slot holds the packet's tag, candidate, first and last cells, the last cell's byte count and
the start banks, the answer (kind, flow, epoch) and the armed state (armed flag, action, length). A
packet answered mismatch is stored whole like any other and joins as a run for the drop walker, which
frees it unread. An unused answer code is taken as mismatch. A packet longer than 9,216 bytes is stored up
to that byte and joins as a packet of 72 cells after its real last beat has passed. Its later beats are
accepted and not written.

Cell allocator
--------------

The free map is 256 bits in flops, one bit a cell. A two-level find-first search (16 groups of 16) loads
the next free cell into an offer register and clears its map bit in the same edge, so the write path never
waits for the search. Cells are freed by the two walkers, at most two a cycle, through registers, so a
freed cell is back in the map one cycle after the walker's pulse. ``evt_cells_used`` counts cells handed
to packets less cells freed. The cell in the offer register is not counted, so an idle slice shows 0.

Bank write scheduler
--------------------

The banks are single port. Reads have priority. A write that meets a read at its bank waits in a
one-entry holding register and is written at the first edge at which its bank is not read. The intake
never admits a beat to the bank of the held beat, so the held and the new beat are always for different
banks. A read, which takes one bank, therefore blocks at most one of them, the other is written, and
ingress keeps one beat a cycle. The intake pauses only when the rotation comes round to the bank of a
beat that is still held, which needs reads of that one bank for several cycles in a row.

A read never needs a bypass from the holding register. A packet joins only once neither the write
register nor the holding register holds a beat of it, and the walkers read only packets that have joined.

Link memory and its port priority
---------------------------------

Ingress writes each finished cell's link word through the link-word queue. When a packet joins a chain
that holds packets, the control rewrites the old tail's word with the new packet's first cell as its next
cell. The old tail's byte count and start bank come from the flow word, so the rewrite needs no read. A
packet that starts a chain, or that a verdict armed, needs no rewrite. Both walkers read link words.

The port has one access a cycle. The priority is ingress, then the join rewrite, then the stream walker,
then the drop walker (a following access ahead of a new one). Grants are decided one cycle ahead from
registered requests, so no arbitration sits in the drop walker's loop. A rewrite is granted before any
walker read of that cell, because it waits at a higher priority and is queued first. The budget at line
rate with 64-byte packets that join existing chains is below. The drop walker gets a quarter of the
cycles, which is exactly the rate at which ingress makes cells, so drops keep up with arrivals. With one
context a packet there is no rewrite, and the drop walker gets half.

.. list-table::
   :header-rows: 1

   * - user
     - accesses a packet
     - share of cycles
   * - ingress, the cell's own word
     - 1
     - 0.25
   * - control, the old tail's word at a join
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

Every flow-table access goes through one read-modify-write pipeline of two stages. In the read stage the
flow's address goes to the macro and the operation register takes the join or the verdict. In the word
stage the word is read, modified and written back in the same cycle. Joins and verdicts share the stage.
A join taken in a cycle keeps the verdict out of it, and the verdict FIFO head is tried only when the word
stage holds no verdict, so the stage takes at most one verdict every other cycle. The head is not tried
either while the word stage holds the join of a late packet, which may write twice. A read at the edge that
writes its row would return the old word, so the same-flow bypass forwards the word written at that edge
instead, with the match registered at the read. No operation works on a stale copy.

A join changes the word as follows:

- a join that opens the flow (answer new) or finds the chain empty writes the whole word, with the packet
  as head and tail and the filled bit set
- a join to a chain that holds packets writes the new tail and its byte count and start bank, sets head
  next when the chain was a single cell, and queues the rewrite of the old tail's link word
- a join of an armed packet leaves the chain as it is and queues the packet as a run for its walker, and
  when it opens the flow, only the tag and epoch are written, with the filled bit clear
- a join answered mismatch queues the packet as a run for the drop walker and leaves the word alone
- a join of a late packet to a chain that holds packets writes the word as read into the packet's spare
  row when a waiting verdict takes that chain, and the packet as a new chain into the flow's row in the
  next cycle (see late packets)

A verdict that is decided with a chain takes the whole chain. The word stage clears the filled bit and
keeps the rest, so the walker gets the chain as it stands and the flow no longer holds it. A later join
finds the chain empty and starts a new one, so no join ever rewrites a link word that a walker is
following, and a walker writes nothing back at its end.

Release engine and verdict FIFO
-------------------------------

Dispatched verdicts enter a 16-entry FIFO in arrival order, which matches the top's 16 credits. It is a
registered head and 15 clock-gated entries, and when it is empty the head is the verdict input register
itself. A truncate of length 0 is stored as a drop. An entry leaves the FIFO when its decision commits,
and ``vd_credit`` pulses in the next cycle.

Each verdict is decided when the slice takes it from the FIFO. The head is read through the
read-modify-write stage, and the word stage then decides:

- a verdict is valid when it is not marked stale and its flow is open with its tag and epoch, or a packet
  in reception has an answer that names its tag, flow and epoch (a context opened for a packet that has
  not joined yet), and is otherwise discarded and counted as stale
- every packet of the chain is covered, up to the chain's tail at that moment (the verdict's cut), and
  the chain is taken off the flow. A verdict that a late packet has cut covers the chain set aside in
  its spare row instead, or nothing of the chain (see late packets)
- every packet of the same context in reception whose answer arrived before the verdict, and which no
  earlier verdict armed, is armed with the verdict's action and length, and is released when it joins
- a valid verdict that was not cut, with no packet of its tag in reception, closes the context
- a verdict that covers nothing and arms nothing is counted as empty

A packet whose join is taken in the cycle of a decision that would arm it is armed on its way into the
word stage instead, so a slot is never armed in the cycle of its join.

A verdict with a chain needs its walker. A forward or truncate needs room at the stream walker (the walk
in progress and one next job) and no run of armed packets waiting for it, so a later verdict never
overtakes those runs. A drop goes into the drop run queue, which has four entries and keeps one of them
for a join, so a drop that waits for the drop walker never holds up the verdicts behind it. A head that
is found to need its walker without room waits for it. A stale, empty or arm-only verdict needs no walker
and commits at once, so those drain while the walkers are busy.

A walker holds its flow only while the context stays open. A verdict whose flow the other walker holds,
in its walk in progress, its next job or its queue, waits at the FIFO head until that job is done. A job
that closes its context holds nothing, so a new context on that flow never waits for the old one's cells.
A verdict that waits this way can stall the FIFO behind it while egress is held, and the top's credits
then stop the verdict port.

Answers and verdicts of one tag reach the slice in the order in which the directory bank served them, so
a verdict never overtakes the answer of a packet that it covers. A verdict covers exactly the packets of
its context whose answers arrived before it did, however long it waits in the FIFO. Packets answered
after it belong to a later verdict or to the timeout.

Stale marks
-----------

A verdict served by the directory before a close always reaches the slice before any answer that opens
a context on the same flow again, because the slice offers the flow as a candidate only after the close
has left it and the top applies the close ahead of later lookups. So a verdict that is still in the FIFO
when an answer new arrives for its flow belongs to a context that has closed. Each FIFO entry and the
head register have a stale flag, set in that cycle for every entry whose flow equals the answer's, and a
head taken in the same cycle is marked on its way into the read stage. A marked verdict is discarded and
counted as stale when it is taken, whatever its tag and epoch. The flag costs 16 flops and 16 8-bit
compares on the registered answer, outside the decision path.

Late packets
------------

A packet whose hit answer arrives while a verdict of its flow waits in the FIFO is late for that verdict,
and the verdict must neither arm it nor take it with the chain. Nothing is held for this, because a held
join would stop the slot rotation and delay the lookups of packets behind it.

Each FIFO entry and the head register have a late mark for each of the four reception slots. Every answer
rewrites its slot's mark in every entry, set for a hit on the entry's flow and clear otherwise, so a reused
slot never keeps an old mark. At the take the head's marks, with an answer of that cycle, go with the
verdict into the read stage, and the decision arms no slot that it marks.

A late packet that joins while its verdict still waits would extend the chain that the verdict is to take.
The slice sets the old chain aside instead:

- a hit that finds a queued verdict of its flow, not marked stale, keeps its candidate flow rather than
  returning it. That row of the flow table is allocated but never opened, and is the packet's spare row.
- in the word stage of the packet's join, every queued verdict that has the packet's late mark and no cut
  gets a cut. If the chain holds packets, the first of these verdicts in FIFO order also gets the spare
  row. The word stage then writes the flow word as read into the spare row, and in the next cycle the
  packet as a chain of its own into the flow's row, from the operation register, which still holds the
  join because the FIFO head was not tried. The other cut verdicts cover nothing of the chain.
- a verdict with a spare row reads that row at its take instead of its flow's row, writes nothing back
  and returns the row to the free flows at its commit. A spare row that took no chain goes back at its
  packet's join.
- a cut verdict never closes the context, since the late packet is in the flow's chain.

The packet's answer names the flow of an open context, and that context cannot close while the cut
verdict waits, so a verdict with a spare row always passes its stale check. The cost is 4 late marks, a
cut flag, a spare flag and an 8-bit row for each of the 16 entries, a kept candidate for each slot, and a
flow row borrowed for as long as the verdict waits. A generic synthesis of the slice without ABC counts
1,272 cells more than without late packets (25,629 against 24,357), most of them in the verdict FIFO.
Every added path starts at a register, apart from the filled bit of the word read, which selects the
write row.

Closes
------

The close is decided with the verdict, in the word stage, when the verdict is valid, was not cut by a late
packet, and no reception slot holds a packet of its tag. The close (tag only) leaves from a register loaded
at the end of the word stage, and the flow leaves the allocated and open maps at the same edge. The walk of
the detached chain goes on after the close. An armed packet that joins while the chain is empty and no other
slot holds its tag closes the context at its join in the same way, and its run goes on after the close. No
close is decided while a packet of the tag is in reception, so a close never clears a context that a lookup
of this slice has just found open.

Stream walker
-------------

The stream walker takes jobs from the decision (the chain from its head to the cut) and from the stream
run queue (two entries, one armed packet each). A job given while a walk runs waits in a next-job
register and starts in the cycle after that walk's last beat, so packets and verdicts follow each other
with no idle read cycle. In its first cycle the walker uses the head fields of the flow word, so the first
beat needs no link read, and it fetches the next link word at once. Link words are fetched ahead into a
queue of two cells, and a word that arrives while the cell before it is still being read is used
directly.

The walker ends in a request register (cell, beat, start bank, byte count, last, tag), from which the read
leaves for the banks. The register loads when it is empty or when egress takes its read, so the decision
and the walk stay off the bank address path, and the walker runs one cycle ahead of the banks. A cell is
freed only when the entry that ends it leaves the request register, so a cell is never reused before its
last read has been issued.

For truncate the walker counts the remaining bytes of each packet and stops reading after L bytes. It then
follows the link words of that packet's remaining cells, which it frees through free-only entries of the
request register, at most one a cycle, on its way to the next packet. A length at or beyond the packet's
size releases it whole and counts it as forwarded. A truncate of length 0 never reaches this walker, since
the FIFO stores it as a drop. The walk ends at the cut and never goes past it.

Drop walker and its one-cycle loop
----------------------------------

The drop walker takes its jobs only from the drop run queue: decided drops (head to cut), armed packets
with a drop action, and packets answered mismatch, which it frees without counting them as drops. It
frees each cell as its link word returns, without reading data, and follows one link a cycle whenever it
has the link port. Its loop is:

- the link memory read
- the next-address mux in the link port, whose select (follow) is registered
- the collar's 2:1 mux in front of the link memory

This path must close in one cycle at the slow corner, so nothing else is placed in it. The compare of the
next pointer with the cut runs beside the loop and ends in two registers (the follow select and a flag
that marks the cut's word). The walker stops following at the cut and frees it without using its
word. When the port goes to a higher-priority user, the next cell waits in a register and the walker
asks again with a registered request.

Egress
------

A read leaves the stream walker's request register when ``read_ready`` is high, and its bank takes the
address at the next edge. At that edge a flight register takes the bank index, byte count, last flag and
tag. In the next cycle the 8:1 crossbar of 128 bits moves the beat into the pin register, or into the
four-entry output FIFO behind it when the FIFO holds beats or the pin register is still full. TKEEP is all
ones but on a last beat, where it follows the byte count or the truncate length, and TLAST marks the end
of the packet or of its cut part. ``out_tuser`` carries the tag on every beat.

``out_tready`` reaches the slice 850 ps after the clock and feeds only the pin register, its clock gate
and the FIFO pointers. Reads are issued against a registered count of every beat from its issue to the
cycle after it is taken, which must fit the five places (pin register and four FIFO entries). The count
takes a beat taken at the pins a cycle late, so ``out_tready`` stays off the count. ``read_ready`` is a
register, set while the count after this cycle's read is at most four, so the read it allows next cycle
always finds a place. A stream with ``out_tready`` high has three beats counted (flight register, pin
register and the beat just taken), so it reads a beat every cycle. When ``out_tready`` falls, every beat
already counted lands in the pin register or the FIFO. ``cfg_egress_enable`` low holds ``read_ready``
low from the second edge after it falls, through the slice's input register, and the beats counted by
then, never more than five, drain.

BIST collars
------------

Each of the 11 SRAMs has a collar in front of it. The functional side is a plain 2:1 mux, and the BIST
side is registered. So the collar adds no register stage to a functional path, and the drop-walk loop
and the verdict latency are unchanged. The mux select is a register in the collar that follows
``bist_mode`` one cycle late. From the top's BIST controller, ``bist_mode`` fans out to every macro pin
of a slice, and flat timing found it 108.7 ps late at the slow corner when it drove the muxes directly.
The registered select still rises before the first BIST access and falls before the slice's functional
logic leaves its held reset (two register stages behind the controller). Each collar compares its
macro's read data with the pattern one cycle after the read and sets a sticky fail bit, which
``bist_clear`` clears and the functional reset does not. The collars of the two flow-table macros take
only rows with bit 7 low.

Top units
=========

Context directory
-----------------

The directory has four 256x32 banks, and ``tag[1:0]`` selects the bank. A lookup of an idle tag opens it
with one bank write (new). A lookup of an open tag reads the entry (hit on the same slice, mismatch on
another). A verdict reads the entry and sets the ruled bit. A close carries only the tag, because a slice
closes only a context open on itself. It is held in a close register for one cycle and clears the valid
bit, a flop write, at the next edge. Bank slots in those two cycles compare their row with the close
register, so the close is ahead of any lookup that arrives in the cycle of the close or later. The open
epoch comes from a per-slice counter of opens.

Each bank gives one slot a cycle. Each slice has one lookup register at the top, and each bank a verdict
queue of four entries (see the verdict port). A bank serves the oldest of the requests waiting for it.
Arrival order is kept in flags rather than counters: each queued verdict has a bit for each slice that
says whether it arrived before the lookup now waiting in that slice's register, and the waiting lookups
keep a 4x4 order matrix. Requests that arrive in one cycle go verdict first, then slices in index order.
Lookups, closes and verdicts for one tag use the same bank, so their order holds. A verdict takes its
valid-map check in its bank slot, so it sees every close and open that the bank served before it.

Writes to the valid and ruled maps (an open sets valid, a verdict sets ruled, an open or a scanner write
clears ruled) are made one cycle after the slot from a pending register, and the next slot of the bank
compares its row with that register. The slot path therefore ends at the SRAM pins.

``ctx_lookup_ready`` is a register. It is low while the slice's lookup waits for its bank and for the
cycle after each lookup is taken, so a slice can pass at most one lookup every two cycles. A 64-byte
packet needs one every four cycles. While a lookup waits behind other requests at its bank, the next
first beat of that slice waits in the skid buffer.

The register port and the scanner take slots that no lookup or verdict uses, or any slot once they have
waited 48 cycles. The register port goes first. Both are then served within the 64 cycles of the
interface, apart from a timeout issue that waits for credits (see the scanner).

Without contention a verdict accepted at the port at edge 0 has its bank slot in the next cycle. The bank
takes the address at edge 1, together with the first stage (kind, open, ruled), the read register takes the
entry at edge 2, and the slice's dispatch register at edge 3. A lookup taken at edge a has its slot in the
next cycle at the earliest, its first stage at a + 1, and its answer leaves the top's ``ctx_resp_*``
register at a + 3. The answer is held one cycle longer than the bank read needs, so that every answer and
every verdict reaches its slice exactly three edges after its bank slot. A slice therefore sees the answers
and verdicts of one tag in the order in which the bank served them.

A context of one packet costs one open write and one verdict read, and each further packet costs a hit
read. With one context a packet at line rate on four slices (64-byte packets, one packet a cycle at the
top) that is two accesses a cycle over four banks, 0.5 a bank, while tags spread over the banks. A stream
whose lookups and verdicts load one bank beyond one access a cycle is limited by that bank. If every tag
falls in one bank, the block runs at one single-packet context every two cycles, half of line rate for
64-byte packets, less the slot in every 49 that the scanner takes however busy the bank is. That is about
50.2 Gb/s a slice.

Verdict token
-------------

Only one verdict a cycle may leave the banks, so that every verdict reaches its slice a fixed three
cycles after its slot and no dispatch queue is needed. A bank whose oldest request is a verdict asks for
the token, and among those the bank numbered by a two-bit cycle count has first priority, so the order
moves round every cycle. A timeout issue takes the token when no verdict wants it, or at once when its
scanner has waited 48 cycles. With one verdict and one lookup arriving every cycle on random banks, a
queue model sustains 0.975 verdicts a cycle with the token, against 1.0 without it. That is far above what
contexts of several packets need, but just short of the one a cycle that single-packet contexts on all
four slices need (see throughput). The bank limit above still applies.

Verdict port and credits
------------------------

The verdict port has a skid register, which drops and counts a verdict with the reserved action. The
verdict then goes to its bank's queue, or straight to an idle bank slot from the skid register, so an
uncontended verdict has its slot in the cycle after it is accepted. A verdict for a tag that is idle in
its bank slot is dropped and counted in the first stage. Otherwise the read register takes slice, flow
and epoch from the entry, and the dispatch register of that slice sends tag, flow, epoch, action and
length.

The top keeps a credit count for each slice's 16-entry verdict FIFO. A credit is taken at dispatch and
comes back with each ``vd_credit`` pulse, through a register. ``vd_ready`` comes from a register, because
its 680 ps budget leaves 535 ps for the flop and the wire to the north edge, and no room for logic. The
target slice is known only after the bank read, so every verdict in flight (accepted, or issued by a
scanner, and not yet dispatched or dropped) is held against the credits of every slice. ``vd_ready`` is
set for the next cycle only while every slice holds at least one credit beyond the verdicts in flight,
counting those accepted or issued in this cycle. A timeout issue needs two, so that it and a port verdict
can go in one cycle. All 16 credits of a slice can be used, and dispatch never waits.

``vd_ready`` also falls while any bank queue holds three or more entries after this cycle. Two entries
then remain for the verdict in the skid register and one more accepted before ``vd_ready`` is seen low,
so a queue of four never overflows. Note that a slice whose egress is held stops the
whole port once its FIFO is full, since every verdict in flight is held against its credits.

Timeout scanner
---------------

Each bank has its own scanner, which steps through its 256 rows. A row that is idle in the valid map
costs a slot but no bank access. An open row is read, and its word and ruled bit come back two cycles
later. A ruled context then gets a write slot that restamps it and clears its ruled bit. An unruled
context older than ``TIMEOUT`` gets a write slot that restamps it and issues its default action as a
verdict (with ``DEFAULT_LENGTH`` for a truncate). While ``TIMEOUT`` is 0, nothing is issued and an
unruled context 2,048 ticks old gets a write slot that holds it at that age (see stamp and prescaler).
If a verdict rules the context between the read and that write, the write restamps it instead, so the
context ages from the ruling. Any other context is left as it is.

A write slot that issues a timeout also needs two credits beyond the verdicts in flight at every slice,
the verdict token and its bank's turn, which comes round every four cycles, so at most one timeout is
issued a cycle. The scanner waits at that context until it has all three, however long its credits are
short. The issue takes the credits at the write slot and then follows the fixed path of a port verdict,
with slice, flow and epoch from the scanner's read. It is dropped in the first stage if the context has
closed, or a verdict ruled it, since the scanner read it, so a verdict for the same tag that passes its
bank before the timeout cancels it. An open of the row between the read and the write (a close and a
reopen) cancels the write, so an old word is never written over a new context. A timeout issue that is
still waiting for its write slot when ``TIMEOUT`` is cleared is dropped, and the entry keeps its word.
The architecture (*lilypad-phb architecture*, Top units) has a timeout of 0 disable the scanner, but we
keep it visiting, because a context left unvisited for 4,096 ticks or more gets an aliased age and can
time out up to 4,096 ticks late once a timeout is set. The timeout measures time since the last ruling
to within one sweep.

Register bridge and register file
---------------------------------

The pins run a four-phase request and acknowledge handshake on ``clk_reg``. The bridge registers the
request and passes it to ``clk_core`` as a toggle through a two-flop synchronizer, with address, data
and direction held stable until the access completes. The register file takes the access into local
registers, decodes it in the next cycle and answers in the cycle after, or once the directory has
returned a ``DIR_ENTRY`` or ``DIR_STATE`` read. The core then echoes the toggle back through a two-flop
synchronizer into ``clk_reg``, where it raises ``reg_ack``. An access takes four to five ``clk_reg``
cycles (the request register, a few core cycles, two cycles to synchronize the echo and the ``reg_ack``
register), and a directory read up to about 50 core cycles more for its bank slot.

The bridge has three resets:

- the ``clk_reg`` half follows ``rst_reg_n`` synchronized in ``clk_reg``
- the core half (request synchronizer, request seen, echo toggle) follows ``rst_reg_n`` synchronized in
  ``clk_core``, which enters reset within three core cycles of the pin, before the ``clk_reg`` half can
  change its toggle
- the flag that an access has been issued, and the register file's access sequence with its directory
  request, follow both resets, so a late directory answer never completes the next access

A core reset therefore never moves the echo toggle, and the bridge never takes a stale echo for a new
acknowledge. An access pending during a core reset is not issued while the core is in reset, and is issued
again and answered once afterwards, against the reset register values. An access that the core answered
before the reset keeps that answer, and its ``reg_ack`` can rise while the core is still in reset. The first
fix of design review finding R11 synchronized the core's reset state into ``clk_reg`` instead, which can
miss a four-cycle core reset (5 ns, under one ``clk_reg`` period).

The register file is on ``clk_core`` and is cleared by the core reset only, so it stays live while BIST
runs. It holds control, default actions, timeout and prescaler, the event counters, occupancy, directory
debug access and BIST control and status. ``DIR_ENTRY`` and ``DIR_STATE`` read 0 without an error while
BIST holds the directory in reset.

Counters
--------

Each slice sends a pulse for each of its eight events, and its occupancy. The top counts 8 x 4 = 32 slice
events and 8 of its own, in 40 wrapping counters of 32 bits. Every event is registered once at the top.
A top event can count up to four in a cycle (one for each bank or slice).

A full 32-bit incrementer for each of 40 counters would be large, so each counter keeps its low byte and
a carry flag in plain flops, and its upper 24 bits in clock-gated flops. A pointer visits one counter a
cycle and folds a pending carry into the upper bits through one shared incrementer. A low byte wraps at
most once every 64 cycles (four a cycle), and the pointer comes round in 40 cycles, plus one cycle for
each register access to a counter. Register accesses are at least 32 core cycles apart, so no carry is
lost. A read returns the upper bits plus a pending
carry, and the low byte. A register write and an increment in the same cycle leave the written value plus
that increment, and the write clears the pending carry.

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
a rising ``mbist_mode`` or a write of ``BIST_CONTROL.start``. The pin is taken into one flop on ``clk_core``
and its edge is found between that flop and the next, so a run starts at the edge after the one that
first samples the pin high, and one pin edge starts exactly one run. From its start to ``mbist_done`` the
functional logic of both levels is held in reset with its ports idle, and ``bist_mode`` is raised before
the first access and lowered after the last, so no collar's select changes in a cycle that accesses an
SRAM. The directory's collars use ``bist_mode`` itself as their select, since the top's functional
logic leaves its held reset in the cycle that ``bist_mode`` falls. The register file and the bridge stay live, so ``BIST_STATUS`` can be polled. The fail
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
- four reception slots cover a slot time of up to 16 cycles, and a packet needs about eight
- the top passes a lookup of each slice every two cycles, and joins are taken every two cycles, against
  one packet in four cycles
- the directory needs 0.5 accesses a bank a cycle while tags spread over the banks
- the stream walker starts each job in the cycle after the last beat of the one before, and the egress
  count lets a stream read a beat every cycle

One context a packet on all four slices needs a verdict for every packet, one a cycle for the block,
which is the whole verdict port. The verdict token sustains about 0.975 verdicts a cycle in the queue
model, so that load can run a few percent below line rate, and lookups that wait behind verdicts at the
banks slow the ingress in the same way. Contexts of two packets or more need half the verdicts or
fewer and are not limited by the port.

Shorter packets are limited by the link port. A packet of one cell costs up to three link accesses (its
own word, the old tail's rewrite and one walker read) however short it is, so the link port takes at most
one such packet every three cycles. That is tighter than the joins and the lookups, one every two cycles
each. Packets of 48 bytes then still run at one beat a cycle, 32-byte packets at two beats in three cycles
(68 Gb/s) and 16-byte packets at 34 Gb/s.

The workload run measures the ingress and egress rates, which must be at least 102 Gb/s each.

Floorplan
=========

Slice
-----

The slice is 181.3 x 179.3 um (core 177.0 x 175.0 um) on M1 to M6, near square, at 54% utilization
counted as OpenROAD counts it (cells and macros over the core). Its I/O edge is the south edge in R0. The macro areas are:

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

The core is 177.0 x 175.0 = 30,970 um2, and the macros take 39.2% of it. At 54% the standard cells get
0.54 x 30,970 - 12,149 = 4,575 um2. The floorplan sizes the core from the scanned netlist, with 15% more
cell area for the clock tree, the hold buffers and the ECO, which added about 19% in an earlier run
(2026-12-22-bist-select, 56.8% at GDS on a core sized for 54%).

The eight banks stand in a row along the north edge as four mirrored pairs. The pins of a bank are all on
one long side, on M4, so the two banks of a pair face each other across a shared pin channel of 10.8 um. The
row is 4 x (2 x 16.72 + 10.8) = 177.0 um wide, which sets the slice's width. A 10 um channel left the
slice so tall at 54% that the top's spine fell under the 197 um that its lanes need. The banks block M1 to M4 only.
Their 534 signal pins leave a pair through the channel on M3 and M5 and over the two banks on M5, after a
short jog on M6. At the south edge of the row that is 300 M3 and 225 M5 tracks in the channel and 2 x 348
M5 tracks over the banks, 1,221 in all, so the pins use under half of them before the power straps are
taken out. The banks are flush with the north core edge, because rows under 14 um would get no taps.

Below the row, 175 - 84 = 91 um remain. The write fan-out and the read crossbar sit below the centre of the
row, the ingress logic west of them and the egress logic east. The link and flow-table macros stand beside
the release engine near the I/O edge.

The slice has 484 signal pins, all on its 181 um south edge:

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

The top is a 1.5:1 rectangle, taller than wide, 379.0 x 568.4 um on M1 to M7, with M8 and M9 for power
only. Two slices stand above and two below a horizontal spine. The upper pair is in R0 and the lower pair
in MX, so every slice faces the spine with its I/O edge. The sizes follow from the slice:

- width: 2 x 181.3 + 12 (channel) = 374.7 um, and 2.16 um of margin on each side gives 379.0 um
- height: 1.5 x 379.0 = 568.4 um, a whole number of rows
- spine: 568.4 - 2 x 179.3, less a row at the north and south edges, = 209.3 um tall

The channel between the two slices of a row is 12 um, the limit that the requirements set. It carries
the clock trunk and the north signals. The slices use nothing above M6, so the top routes over them on M7
alone, which runs north and south.

The spine holds the top logic and the four directory macros (4 x 351.1 = 1,404 um2) at its centre, and
carries the ingress buses from the west edge and the egress buses to the east edge. Its height is set by
the outline and not by the logic, so it is sparse. Its spare area takes no logic that the function does
not need. The area of the top is 215,400 um2. The slices take 130,040 um2 (60%) and the spine 79,300 um2.

.. list-table::
   :header-rows: 1

   * - edge
     - signal pins
     - length (um)
     - um a pin
     - note
   * - west
     - 628 (``in_*``)
     - 209 (spine end)
     - 0.33
     - seven M4 tracks a pin
   * - east
     - 628 (``out_*``)
     - 209 (spine end)
     - 0.33
     - seven M4 tracks a pin
   * - north
     - 150 (``vd_*`` 34, ``reg_*`` 80, clocks and resets 4, upper slices' scan 32)
     - 379
     - 2.5
     - reach the spine on M7 over the slices and the channel
   * - south
     - 45 (lower slices' scan 32, top chains 8, ``scan_en``, ``test_mode``, BIST 3)
     - 379
     - 8.4
     -

The 1,256 ingress and egress wires run along the spine on M4 and M6, which have 4,360 and 3,270 tracks
across its 209 um, so the buses use about 16% of those tracks. The north signals other than scan need 118
of the 187 M7 tracks of the 12 um channel even if none crossed the slices.

Each slice's scan pins stand on the die edge straight across the slice from its own scan pins, so a scan
wire crosses exactly one slice, on M7, where no cell can stand. Each such pin gets one buffer in the spine's
first rows beside the slice, and the wire between pin and buffer is kept from every repair step. A
repeater on that wire can only be legalized into a channel, and the detour runs on M2 and M3.

Every other signal port whose nearest cell stands more than 20 um from its pin after global placement gets
a buffer in the row at its pin, and the wire between the two is again kept from repair. Without it the
placer's repair moved the port buffers of the north ports to their logic in the spine, and the ports drove
180 um of channel wire (427 ps of slew at SS).

The slice's Liberty view sets no slew limit on its inputs, so neither the top's repair nor its timing
judges the slew at a slice pin, while the slice's first cell inside receives it. After detailed routing,
the top's ECO therefore lists every net with a load over 300 ps at the slow or the fast corner, slice pins
included, on its own extraction of the layout. Those nets get repeaters at most 100 um apart and are
routed again, in two rounds, and the rest of the layout stands. On the routed top of run
``2026-12-23-port-buffers``, 134 nets read over 300 ps at SS, up to 531 ps at a slice pin: ingress lanes
that a BUFx24 at the west edge drove over 200 to 280 um, mostly on M2, and outputs driven up the spine on
178 um of M3.

Clocking
========

The ``clk_core`` pin is at the centre of the north edge. Its trunk runs down the channel to the centre of
the spine and splits symmetrically to the four slice clock pins, which lie at the middle of each slice's
I/O edge, and to the top's own sinks. The trunk is 568 / 2 = 284 um long and each branch
97 + 105 = 202 um, about 490 um from the pin to each slice pin.

The insertion budget is 265 ps from the pin to a slice's clock pin and 330 ps inside a slice, 595 ps in
all, which is the cap on the insertion delay from the block's clock pin to any flop or macro. The
platform's clock wire estimate of 51 ohm/um would cost about 330 ps on the 490 um path alone, over the
265 ps share. The trunk and branches therefore have large buffers and are routed on the upper layers,
M4 to M7 for the nets between clock buffers, and the flow's clock wire estimate at the top is set to M7. Inside the slice the estimate is set to the layer
that carries the tree's long branches, in place of the platform's default.

The top's own sinks are balanced to the slices' sinks, and the insertion of the four slices must spread no
more than 100 ps. The slices are one abstract placed four times, so their inner insertion is equal, and
the spread comes from the top's four branches. The top is synthesized and placed against an abstract of
the placed slice, whose outline and pins are those of the routed slice (the flow checks that the two LEF
views are equal before the tree), and its clock tree and every stage after it are built against the routed
slice's timing views, never a pre-route one. The SRAMs are balanced with the flops around them, not on a tree of their own.

``clk_reg`` reaches only the register bridge. It is asynchronous to ``clk_core`` in ``func`` and
``mbist``. Every crossing goes through a two-flop synchronizer and is bounded to one ``clk_core`` period
(1.25 ns) with ``set_max_delay -ignore_clock_latency``, and its hold check is cut. In ``shift`` both clocks
come from the tester at 100 MHz in phase, and a chain that changes domain does so through a lockup latch.

The insertion and skew are measured on the routed top by our own clock-tree check (``make clock-tree``) at
SS, TT and FF, with the constraints' OCV derates (5% late on cells and nets), as every other target at SS
is. The insertion of a ``clk_core`` sink, a register's clock pin or an SRAM's clock input, is the rising
arrival at the pin less the time of the edge that launched it. The check takes the mean insertion over
the sinks inside each slice and reports the skew across slices as the distance between the highest and
the lowest of the four slice means, so the spread inside a slice is left out. The slices' trees use SLVT
buffers, like the top's trunk, because with LVT buffers the latest sink reached about 604 ps with the
derate. The figures are given in the integration notes and go into runs/.

Power
=====

The top grid is M7 straps down to the slices' M6 pins, and a mesh on M8 and M9, which carry nothing else.
It is fed from bumps at 50 um pitch over the whole die, with the rails alternating by column. We take each
bump as a 20 um opening on the M9 straps beneath it, since the requirements give no size, and lay three
M9 straps of the column's rail under each bump column. On the 379 x 568 um die that is 7 columns of 11
bumps, 77 sites, in rows at y = 25 to 525 um. VDD takes the four columns at x = 25, 125, 225 and 325 um
(44 sites) and VSS the three between them (33 sites). This is the bump map that every top IR figure rests
on, and ``make bumps`` writes it for sign-off.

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

The power-virus workload is the testbench's ``+test=virus`` run. Its window is the span in which every
slice writes a beat into its banks, reads one and accesses its link memory in every cycle. The testbench
counts the three at the macro enables and fails the run if any cycle of the window lacks one on any slice.
A walker that changes jobs leaves the link memory idle. A stream job ends with three idle cycles, because
its last three cells need no link read, and a drop job starts with one, because its first read is
registered. The window therefore spans one job of each walker, both stored before it opens: a reservoir of
64-byte packets that is forwarded and a backlog of them that is dropped. The packets that arrive meanwhile
join a context that is held until the window closes, so every join rewrites a tail and each walker gets
one link cycle in four.

The slice's cells bound the window, because each walk frees one cell every four cycles and both must be
in the slice when the window opens. Beside them the peak needs 8 cells for the held context, the reception
slots and the offer register. The reservoir is two packets longer than the backlog, since its last three
cells need no link read, and the window is 4R - 19 cycles for a reservoir of R cells. The 19 cycles are
lost to those last three cells and to the spread of the four slices' starts, as the verdict port passes
one verdict a cycle.

.. list-table::
   :header-rows: 1

   * - banks
     - cells
     - reservoir and backlog
     - window (``+test=virus``)
   * - 8
     - 256
     - 125 and 123
     - 481 cycles, 601 ns (``make sim``)
   * - 4
     - 128
     - 61 and 59
     - 225 cycles, 281 ns (``make sim-banks4``)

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
     - bank slot from the skid register (valid map, token), directory bank address and first stage
   * - 2
     - directory read into the read register (slice, flow, epoch)
   * - 3
     - dispatch register at the top
   * - 4
     - slice verdict register, which is the FIFO head while the FIFO is empty, and flow-table read address
   * - 5
     - flow-table read into the word stage
   * - 6
     - verdict decided and chain taken in the word stage, stream walker's read request register
   * - 7
     - head cell's first beat read from its bank (start bank from the flow word), flight register
   * - 8
     - crossbar into the pin register (output FIFO bypassed when empty), ``out_tvalid`` at the pin
   * - 9
     - first beat accepted

That leaves three of the 12 cycles for timing fixes. The read request register of cycle 6 takes the
verdict decision and the walk off the bank address path. Without it, that path failed placed timing at
the slow corner by 119 ps. The collars add no stage. The workload run prints the measured latency, which
must be at most 12.

Resets
======

The resets are ``rst_core_n`` and ``rst_reg_n``, active low, and the clocks run during reset. Each pin is
synchronized in its own domain on both edges, so reset reaches every flop synchronously. Every flop but
the synchronizers has a synchronous reset, because ASAP7's scan flops have none. The slices take the top's
synchronized ``rst_core_n`` through a register at the top (one flop a slice, placed at its pin) and a
register at the slice input, timed as a normal input, so a slice enters and leaves reset two cycles after
the top.

No port accepts a transfer while the logic behind it is in reset:

- ``in_tready``, ``vd_ready`` and ``out_tvalid`` are gated directly by the synchronized reset of their
  level (``vd_ready`` by the top's, ``in_tready`` and ``out_tvalid`` by the slice's)
- clock gates are held open during reset, so gated registers are cleared too
- the register port neither acknowledges nor completes an access while the core is in reset

The top leaves reset two cycles before the slices. After a reset every tag is idle, so the top dispatches
nothing until a lookup from a slice that is out of reset has opened a context, and a verdict accepted in the
cycles between the two releases is discarded as idle.

A reset of ``clk_core`` alone clears the slices, the directory's valid and ruled maps, the counters, the
register file and the BIST state. A register access pending at that time is held, and completes once after
the core leaves reset, against the reset register values (see the register bridge).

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
     - ``scan_en`` = 0, ``test_mode`` = 0
     - 1.25 ns
     - 10 ns, asynchronous
     - collars on their BIST side at speed, and ``mbist_mode`` into its flop at its 625 ps budget

There are eight balanced scan chains a slice and four at the top, 36 in all. Clock gates are
``ICGx1_ASAP7_75t_R`` behind a wrapper, with the test enable on ``scan_en``. No chain ends on the first
stage of a synchronizer.

A BIST run started from the register in ``func`` is timed by the ``mbist`` mode, because ``bist_mode``
changes only while no SRAM is accessed.

``scan_en`` is held constant in every mode, so its change between shift and capture is not timed at
speed. The tester changes it with both clocks at the 100 MHz shift rate, and the flow gives the path from
the pin to every scan enable and clock-gate test enable a 10 ns bound (``set_max_delay``), which is the
timing that change relies on. Capture is therefore at the shift rate too. ``test_mode`` drives no logic.

Protocol models
===============

The chain protocol is checked in two Murphi models, which ``make model`` runs outside CI. One covers the
messages between the slices and the directory, the other the slice's flow-table pipeline cycle by cycle.
Their notes follow.

.. include:: protocol_models.rst

RTL freeze
==========

The RTL is frozen at commit bec56ae, the last change to ``rtl/`` and ``macros/``. The freezes before it
were each reopened for a reason from a report.

- At 0c9dcbf, the flat timing report of run
  ``2026-12-23-top-repeaters`` missed setup by 26.1 ps at SS in func and mbist, from ``vd_data[10]`` to the
  ``vd_ready`` register in ``u_verdict``. The next state of ``vd_ready`` decoded the reserved action
  (``vd_data[11:10]``) at the end of the wire from the north pins down the channel. We count port budgets
  from the mean clock arrival at every register of the block, the slices' registers included, so the flat
  check judges the interface as it is handed over, and the miss was one of the design. In 5406a24 every word
  taken at the port goes into the skid register before it is decoded, and ``vd_ready`` is driven from
  registers alone.
- At 5406a24, the flat timing report of run ``2026-12-23-clean-rebuild`` missed setup by 5.1 ps at SS in
  func and mbist, from ``vd_valid`` to ``u_verdict.skid_tag[4]`` (7 endpoints). ``vd_valid`` still gated
  the load enable of the 26-bit skid word after the channel wire. In ae8757b the skid word and its arrival
  bits are loaded in every cycle, because they are read only while ``skid_valid`` is set, so ``vd_valid``
  reaches three flops through one gate.
- At ae8757b, two faults found by reading the design. The stream walker asked for a job's first link read
  in the job's second cycle, so a head cell of three beats or fewer ended before the next cell's link word
  arrived, and a context of four 48-byte packets left in 13 cycles for 12 beats. In 00997d0 the first read
  is asked for in the job's first cycle. The BIST controller started a run from the raw ``mbist_mode`` pin
  into about ten flops, a path that no mode timed at speed. In bec56ae the pin goes into one flop first.

The uncontended verdict latency stays at 9 cycles in the bench. ``NUM_BANKS`` stays at eight;
the bench passes at four banks too, and the slice's count at four banks is given under cell counts. The outline of run
``2026-12-23-top-repeaters`` is 378.98 x 568.35 um with 11.964 um channels. A later RTL change needs a
reason from a report, a review or a failing test. Coverage is among the checks run on every landing.
