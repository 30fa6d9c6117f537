=======================
lilypad-phb interfaces
=======================

This document gives every port of the two levels, the messages between the top and the slices, and the
registers, with the outcome wherever two requests can meet on one address or resource. Times are in
cycles of ``clk_core`` unless a port is on ``clk_reg``. A cycle number ``t`` means the rising edge at
which a transfer is accepted (valid and ready both high).

Top-level ports (``lilypad_phb``)
=================================

Slice ``s`` (0 to 3) owns bits ``[s*W +: W]`` of each per-slice bus.

Ingress (west edge)
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``in_tvalid``
     - in
     - 4
     - beat valid, one bit a slice
   * - ``in_tready``
     - out
     - 4
     - beat accepted when high with ``in_tvalid``
   * - ``in_tdata``
     - in
     - 512
     - 128 bits a slice, byte 0 in bits 7:0
   * - ``in_tkeep``
     - in
     - 64
     - 16 bits a slice, read on the last beat only
   * - ``in_tlast``
     - in
     - 4
     - last beat of a packet
   * - ``in_tuser``
     - in
     - 40
     - 10-bit context tag a slice, read on the first beat only

A packet is one or more beats ending with ``in_tlast``. Every beat but the last carries 16 bytes. The
byte count of the last beat is the index of its highest set ``in_tkeep`` bit plus one, or 16 when
``in_tkeep`` is zero. The longest packet stored is 9,216 bytes (72 cells). Beats after that are
accepted and discarded up to ``in_tlast``, the stored packet ends at byte 9,216, and the slice counts one
oversize event for it. The stored part is then released or dropped by its verdict like any other packet.

``in_tready`` is low while the core is in reset or BIST runs. Beats enter a four-entry skid buffer, and
``in_tready`` falls when it fills. It fills when ``CONTROL.ingress_enable`` is low at a packet boundary,
when the first beat of a packet waits for a free cell, a free flow or a free lookup identifier, and inside
a packet while no free cell is left. Up to five beats can be accepted after such a wait begins. A slice
never drops a packet for lack of space.

Egress (east edge)
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``out_tvalid``
     - out
     - 4
     - beat valid, one bit a slice
   * - ``out_tready``
     - in
     - 4
     - beat taken when high with ``out_tvalid``
   * - ``out_tdata``
     - out
     - 512
     - 128 bits a slice
   * - ``out_tkeep``
     - out
     - 64
     - all ones but on the last beat, where it is contiguous from bit 0
   * - ``out_tlast``
     - out
     - 4
     - last beat of a released packet, or of its cut part
   * - ``out_tuser``
     - out
     - 40
     - context tag of the packet, on every beat

``out_tvalid`` is low while the core is in reset or BIST runs. Once high it stays high with its data
unchanged until the beat is taken, unless a core reset or the start of a BIST run withdraws the beat
(section Resets). Packets of one flow leave in chain order, which is arrival order.
Packets of different flows on one slice may interleave only at packet boundaries.

Verdict port (north edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``vd_valid``
     - in
     - 1
     - verdict valid
   * - ``vd_ready``
     - out
     - 1
     - verdict accepted when high with ``vd_valid``; driven by a register
   * - ``vd_data``
     - in
     - 32
     - verdict word, below

.. list-table:: ``vd_data``
   :header-rows: 1

   * - bits
     - field
     - description
   * - 9:0
     - ``tag``
     - context tag
   * - 11:10
     - ``action``
     - 0 forward, 1 truncate, 2 drop, 3 reserved
   * - 25:12
     - ``length``
     - truncate length in bytes
   * - 31:26
     - reserved
     - ignored

A verdict is taken only at an edge where ``vd_valid`` and ``vd_ready`` are both high. ``vd_valid`` may
fall again without a transfer.

Register port (north edge, ``clk_reg``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``reg_req``
     - in
     - 1
     - access request, four-phase
   * - ``reg_ack``
     - out
     - 1
     - access done; ``reg_rdata`` and ``reg_err`` are valid while it is high
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 12
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, zero on a write or an error
   * - ``reg_err``
     - out
     - 1
     - unmapped address, or a write to a read-only register

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` rises. It then drops ``reg_req``, and the block drops ``reg_ack``. A new access
starts only after ``reg_ack`` has fallen. All outputs of the port change on ``clk_reg``. A write has
taken effect in the core and in every slice when ``reg_ack`` rises.

Clocks, resets and test (north and south edges)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - 800 MHz core clock
   * - ``clk_reg``
     - in
     - 1
     - 100 MHz register clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``rst_reg_n``
     - in
     - 1
     - register-port reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - scan test mode, reserved for the tester: it reaches no logic, and the clock gates open on ``scan_en``
   * - ``scan_in``
     - in
     - 36
     - chain inputs; bits 3:0 the top's chains, bits ``4+8s`` to ``11+8s`` slice ``s``
   * - ``scan_out``
     - out
     - 36
     - chain outputs, numbered as ``scan_in``
   * - ``mbist_mode``
     - in
     - 1
     - a rising edge, sampled on ``clk_core``, starts a memory BIST run at speed
   * - ``mbist_done``
     - out
     - 1
     - BIST finished; held until the next start or core reset
   * - ``mbist_fail``
     - out
     - 1
     - BIST found a fault; valid while ``mbist_done`` is high, else low

Resets
======

Each reset pin is synchronized in its own domain on both edges, so every flop sees assertion and release
on a clock edge. The clocks must run during reset. A reset lasts at least 4 cycles of its clock.

Reset timing is counted in rising edges of ``clk_core``, from the first edge after a pin edge of
``rst_core_n``. The top's logic takes the reset at the third edge after the pin falls and leaves it at the
third edge after the pin rises. Each slice's logic does both two edges later, at the fifth. Each port is
low while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - port
     - low from the edge after ``rst_core_n`` falls
     - first high at the edge after ``rst_core_n`` rises
   * - ``vd_ready``
     - 3
     - 4
   * - ``in_tready``
     - 5
     - 7
   * - ``out_tvalid``
     - 5
     - once a beat is released

A core reset clears every slice, the directory valid and ruled maps, the counters, the register file and
the BIST state and result. SRAM contents are not cleared and are never read before they are written. The
first beat or verdict can be accepted in the first cycle in which the ports show ready after the release.
After a core reset or a BIST run, the next beat accepted on a slice starts a packet, so the rest of a
packet that was cut is taken as a packet of its own, with the tag of its first beat.

A reset of ``clk_reg`` alone clears the register bridge. An access that it interrupts completes once in
the core or not at all, and is never acknowledged. A reset of ``clk_core`` alone leaves a register
access pending: ``reg_ack`` stays low until the core is out of reset, and the access then completes once,
against the reset register values. A requester may start an access in the first ``clk_reg`` cycle after
either reset ends.

BIST entry and exit
-------------------

A memory BIST run holds the functional logic of both levels in reset, so the ports close and open again
much as they do for a core reset. Entry is counted in rising edges of ``clk_core`` from the first edge
after ``mbist_mode`` rises, which is the edge at which its input register first samples it high, and exit
from the first edge after ``mbist_done`` rises. The run starts at edge 2, where ``BIST_STATUS.running`` is
set and ``mbist_done`` and ``mbist_fail`` fall if an earlier run left them high. The top's logic enters the
held reset at edge 3 and the slices' at edge 5, the same edges as for ``rst_core_n``. At exit the top
leaves it at edge 1 and the slices at edge 3.

.. list-table::
   :header-rows: 1

   * - port
     - low from the edge after ``mbist_mode`` rises
     - first high at the edge after ``mbist_done`` rises
   * - ``vd_ready``
     - 3
     - 2
   * - ``in_tready``
     - 5
     - 5
   * - ``out_tvalid``
     - 5
     - once a beat is released

``mbist_done`` rises at edge 2,578 of the entry count, so ``vd_ready`` is high again from edge 2,580 and
``in_tready`` from edge 2,583. The run has this length whatever ``mbist_mode`` does after its rising edge
and whatever faults it finds. If ``mbist_mode`` is high when the core leaves reset, that level counts as a
rising edge. A run then starts at the fourth edge after ``rst_core_n`` rises, and ``vd_ready`` is high at
that edge alone.

A run started by a write of ``BIST_CONTROL.start`` enters in the same way, counted so that
``BIST_STATUS.running`` is set at edge 2. Every port is low before ``reg_ack`` of the write rises, and the
exit edges above apply.

Traffic in flight when a run starts is handled as follows:

- Ingress. Beats accepted up to edge 4 are lost, as is every packet held. The next beat accepted after the
  run starts a packet, so a packet cut by the run must be sent again from its first beat. If the sender
  goes on with the rest of it instead, the rest is stored as a packet of its own under the tag of its
  first beat after the run.
- Egress. Beats taken up to edge 4 are correct beats of released packets. A packet whose last beat has
  not been taken by edge 4 is cut without ``out_tlast``, and a beat that is shown at edge 4 and not taken
  is withdrawn at edge 5. After the run the port carries only packets released after it, each from its
  first beat.
- Verdicts. Every verdict still in the block is lost, the last of them accepted at edge 2, and every
  context is closed. A verdict for a context opened before the run finds its tag idle and is counted as
  ``verdict_idle``. The epoch of each slice restarts at 0 with its first open after the run, and the time
  base restarts at 0.

The register port stays live during the run, with its usual access time:

.. list-table::
   :header-rows: 1

   * - register
     - during a run
   * - ``BIST_STATUS``
     - ``running`` from edge 2 until ``mbist_done`` rises
   * - ``BIST_CONTROL``
     - a write of ``start`` is acknowledged without an error and ignored
   * - ``DIR_ENTRY``, ``DIR_STATE``
     - read 0 without an error, also for a read that is waiting for its directory bank when the run starts
   * - ``OCCUPANCY``
     - reads 0
   * - ``SLICE_EVENT``, ``TOP_EVENT``
     - keep their values and take writes
   * - every other register
     - reads and takes writes as usual, and the held logic uses the written values once the run ends

Slice ports (``phb_slice``)
===========================

All slice ports lie on its south (I/O) edge in R0. Every slice output comes from a flop, except
``in_tready`` and ``out_tvalid``, which are also gated by the slice's registered reset. Every input is
registered inside the slice, except ``clk_core``, the static ``scan_en`` and ``test_mode``,
and the handshake inputs ``in_tvalid``, ``out_tready`` and ``ctx_lookup_ready``, which pass through a few
gates into registers. Top-side timing budgets are in the
specification.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - functional reset, active low, synchronous, from a top register
   * - ``in_*``
     - 
     - 
     - one lane of the top's ingress ports (``in_tdata[127:0]``, ``in_tkeep[15:0]``, ``in_tuser[9:0]``)
   * - ``out_*``
     - 
     - 
     - one lane of the top's egress ports
   * - ``ctx_lookup_valid``
     - out
     - 1
     - lookup request
   * - ``ctx_lookup_ready``
     - in
     - 1
     - lookup taken when high with valid
   * - ``ctx_lookup_id``
     - out
     - 2
     - identifier, returned with the answer
   * - ``ctx_lookup_tag``
     - out
     - 10
     - packet's context tag
   * - ``ctx_lookup_flow``
     - out
     - 8
     - candidate flow for a new context
   * - ``ctx_resp_valid``
     - in
     - 1
     - answer; always taken
   * - ``ctx_resp_id``
     - in
     - 2
     - identifier of the answered lookup
   * - ``ctx_resp_kind``
     - in
     - 2
     - 0 new, 1 hit, 2 mismatch, 3 not used
   * - ``ctx_resp_flow``
     - in
     - 8
     - flow of the context (new: the candidate)
   * - ``ctx_resp_epoch``
     - in
     - 8
     - open epoch of the context
   * - ``ctx_close_valid``
     - out
     - 1
     - close of a context; always taken
   * - ``ctx_close_tag``
     - out
     - 10
     - tag to close
   * - ``vd_valid``
     - in
     - 1
     - dispatched verdict; always taken, the top holds a credit for it
   * - ``vd_tag``
     - in
     - 10
     - context tag
   * - ``vd_flow``
     - in
     - 8
     - flow the directory holds for the tag
   * - ``vd_epoch``
     - in
     - 8
     - open epoch the directory holds for the tag
   * - ``vd_action``
     - in
     - 2
     - 0 forward, 1 truncate, 2 drop (3 never dispatched)
   * - ``vd_length``
     - in
     - 14
     - truncate length in bytes
   * - ``vd_credit``
     - out
     - 1
     - one pulse each time an entry leaves the verdict FIFO
   * - ``evt_packet_in``
     - out
     - 1
     - pulse: a packet joined its flow (not one answered mismatch)
   * - ``evt_packet_forward``
     - out
     - 1
     - pulse: a packet was released whole
   * - ``evt_packet_truncate``
     - out
     - 1
     - pulse: a packet was released cut
   * - ``evt_packet_drop``
     - out
     - 1
     - pulse: a packet was freed unread
   * - ``evt_packet_mismatch``
     - out
     - 1
     - pulse: a packet was discarded, its tag open on another slice
   * - ``evt_packet_oversize``
     - out
     - 1
     - pulse: a packet was cut at 9,216 bytes
   * - ``evt_verdict_stale``
     - out
     - 1
     - pulse: a verdict was discarded, its context closed
   * - ``evt_verdict_empty``
     - out
     - 1
     - pulse: a verdict covered no packet
   * - ``evt_cells_used``
     - out
     - 9
     - cells in use, 0 to 256
   * - ``evt_flows_used``
     - out
     - 9
     - flows in use, 0 to 256
   * - ``cfg_ingress_enable``
     - in
     - 1
     - from ``CONTROL``; low holds ``in_tready`` low at the next packet boundary
   * - ``cfg_egress_enable``
     - in
     - 1
     - from ``CONTROL``; low stops new bank reads for egress, and at most five more beats leave
   * - ``bist_mode``
     - in
     - 1
     - selects the collars' BIST side from the next cycle
   * - ``bist_clear``
     - in
     - 1
     - clears the sticky fail bits
   * - ``bist_valid``
     - in
     - 1
     - one BIST access to every SRAM of the slice
   * - ``bist_write``
     - in
     - 1
     - 1 write, 0 read and compare
   * - ``bist_addr``
     - in
     - 8
     - row; the flow-table macros take only rows with bit 7 low
   * - ``bist_pattern``
     - in
     - 1
     - data background: 0 all zeros, 1 all ones
   * - ``bist_fail``
     - out
     - 11
     - sticky fail bit a macro: data banks 0 to 7, link, flow table 0 and 1
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - scan test mode, reserved: it reaches no cell of the slice
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs

Lookups, answers and closes
---------------------------

At the first beat of a packet the slice takes a free lookup identifier and a free flow as candidate,
marks the candidate in use, and sends a lookup. Up to four lookups of a slice are outstanding. The top
answers each once. Answers of different tags may return in any order; answers of one tag reach the
slice in the order the directory served the lookups:

- new: the tag was idle, the directory opened it on this slice with the candidate and a new epoch;
- hit: the tag is open on this slice, with the flow and epoch given (the candidate goes back to the free pool,
  or at the packet's join while a verdict of that flow waits in the slice's FIFO);
- mismatch: the tag is open on another slice; the packet is discarded and counted, and the candidate goes back.

A close carries only the tag. The top applies it to the valid map in the cycle after it arrives, ahead
of any lookup that arrives in that cycle or later. A slice sends a close when a verdict leaves its flow's
chain empty and no packet of that tag is in reception (first beat accepted, not yet joined), and frees
the flow in the same cycle. A packet that a verdict armed closes the context in the same way when it
joins, if the chain is empty and no other packet of the tag is in reception. A close and a lookup of the
same tag that leave one slice in one cycle are applied close first.

Dispatched verdicts
-------------------

The top dispatches a verdict only while it holds a credit for the slice's 16-entry verdict FIFO. The
slice returns one credit with each ``vd_credit`` pulse. Answers and dispatched verdicts of one tag reach
the slice in the order the directory served them, so a verdict never overtakes the answer of a packet
that it covers, and an answer never overtakes an earlier verdict of its tag.

The slice takes verdicts in arrival order. A verdict whose tag or epoch differs from the flow's is discarded
and counted as stale, and so is a verdict that was in the FIFO when an answer new for its flow arrived,
whatever its tag and epoch. Otherwise it covers each packet of its context whose answer reached the slice
before the verdict did, and no other: those in the chain when it is taken, and those still in reception,
which are released when they join (the flow is armed). A packet answered after the verdict stays in the flow
for a later verdict or the timeout, also when it joins while the verdict waits in the FIFO. A packet in
reception belongs to the first verdict that arms it. A later verdict covers what the earlier ones left of
the packets answered before it, arms only packets that no verdict has armed, is counted as empty if it
covers and arms nothing, and never waits for a packet in reception. A verdict waits while the other walker
still releases packets of the same context. A walk that closes its context holds no flow, so a new context
on that flow never waits for it. Forward and truncate verdicts use the stream walker, drop uses the drop
walker, and the stream walker frees the cells of a truncated packet past its length. A truncate length of 0
frees the packet as a drop would, and a length at or beyond the packet's size releases it whole; each is
counted by what was done (``packet_drop`` or ``packet_forward``).

Port collisions
===============

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a verdict and a lookup of one tag
     - the verdict covers the packet when the directory served the lookup first, whatever the verdict
       then waits for in the slice. A packet whose first beat is accepted in or after the cycle the
       verdict is accepted is never covered. One whose first beat is accepted at least 6 cycles before
       it is covered while the directory bank has no backlog and the slice takes the first beat in at
       once, with a reception slot, a cell and a flow free. A slice that holds ``in_tready`` low near the
       first beat may not have done so. Otherwise the order is free
   * - a verdict and a join on one flow
     - a packet joining in the cycle a verdict is taken is covered when its answer reached the slice
       before the verdict did; otherwise it stays in the flow for the next verdict
   * - a close and a lookup of one tag
     - the close is applied first when it leaves the slice no later than the lookup. A lookup from
       another slice that reaches the directory in the same cycle may be answered mismatch or new;
       the order is free
   * - two verdicts for one flow
     - taken in arrival order; each covers only packets answered before it arrived, the second what the
       first left of those, and it arms only packets in reception that no verdict has armed
   * - a timeout and a verdict for one context
     - a verdict that reaches the directory stage before the scanner's candidate cancels it. Otherwise
       the timeout's action is dispatched first and the verdict after it
   * - a register write and a counter increment
     - the counter takes the written value plus that cycle's increment
   * - lookup, verdict, scanner and register access to one directory bank
     - one access a cycle. Lookups and verdicts are served in the order they reach the bank, and those
       that arrive in one cycle go verdict first, then slices in index order. The scanner and the
       register port take idle cycles, and each is served within 64 cycles however busy the bank is. A
       timeout issue also waits until every slice has credits for it
   * - a register read of ``DIR_ENTRY`` and a write to that entry
     - the read returns the entry before or after the write; the order is free

Registers
=========

Word addresses on ``reg_addr``. An unmapped address or a write to a read-only register sets ``reg_err``
and changes nothing. Reserved bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5048_0001
     - block identifier and version
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x0000_0003
     - [0] ingress_enable, [1] egress_enable. Once egress_enable is written 0, at most five more beats
       leave each slice
   * - 0x002
     - ``BIST_CONTROL``
     - RW
     - 0
     - [0] start: writing 1 starts BIST; reads 0
   * - 0x003
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] running, [1] done, [2] fail
   * - 0x004
     - ``TIMEOUT``
     - RW
     - 0
     - [10:0] timeout in prescaler ticks. 0 stops the timeouts, and a timeout that has not reached its
       directory slot when 0 is written is dropped. The scanner goes on visiting every context, so a
       context older than a timeout set later is found expired at its first visit after the write
   * - 0x005
     - ``PRESCALE``
     - RW
     - 0x0000_00FF
     - [15:0] cycles a tick, minus one. A new value applies from the cycle after the write. It must be
       at least 12, or a timeout can alias while every tag is open and every directory bank is busy
   * - 0x006
     - ``DEFAULT_ACTION``
     - RW
     - 0x0000_00AA
     - [2s+1:2s] action of contexts opened on slice ``s``; a write of 3 in any field sets ``reg_err``
   * - 0x007
     - ``DEFAULT_LENGTH``
     - RW
     - 0
     - [13:0] truncate length of a default truncate, read when the timeout is issued
   * - 0x008
     - ``DIR_INDEX``
     - RW
     - 0
     - [9:0] tag for ``DIR_ENTRY`` and ``DIR_STATE``
   * - 0x009
     - ``DIR_ENTRY``
     - RO
     - --
     - directory word of that tag: [1:0] slice, [9:2] flow, [17:10] epoch, [29:18] stamp, [31:30] default
       action, undefined while the tag is idle. The epoch is counted per slice, 0 at the first open after
       a core reset or a BIST run and one more at each open on that slice, modulo 256. The stamp is
       written at open and at each scanner visit that finds the context ruled or expired. While
       ``TIMEOUT`` is 0, a visit also sets the stamp of an unruled context 2,048 ticks old or more to
       2,048 ticks behind the time base
   * - 0x00A
     - ``DIR_STATE``
     - RO
     - 0
     - [0] valid, [1] ruled, undefined while not valid
   * - 0x010 + 8s + e
     - ``SLICE_EVENT``
     - RW
     - 0
     - 32-bit wrapping count of slice ``s`` event ``e``: 0 packet_in (not for a packet answered
       mismatch, which counts packet_mismatch only), 1 packet_forward,
       2 packet_truncate, 3 packet_drop, 4 packet_mismatch, 5 packet_oversize, 6 verdict_stale,
       7 verdict_empty
   * - 0x030 + e
     - ``TOP_EVENT``
     - RW
     - 0
     - 32-bit wrapping count of top event ``e``: 0 verdict_accepted (every transfer on the port),
       1 verdict_idle, 2 verdict_reserved,
       3 timeout (each timeout dispatched to a slice, not one that the directory drops),
       4 lookup_new, 5 lookup_hit, 6 lookup_mismatch, 7 close
   * - 0x040 + s
     - ``OCCUPANCY``
     - RO
     - 0
     - [8:0] cells in use, [24:16] flows in use, of slice ``s``
   * - 0x050 + s
     - ``BIST_FAIL_SLICE``
     - RO
     - 0
     - [10:0] fail bit a macro of slice ``s``
   * - 0x054
     - ``BIST_FAIL_TOP``
     - RO
     - 0
     - [3:0] fail bit a directory bank

Error cases
===========

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - verdict with the reserved action
     - discarded, ``verdict_reserved`` counted
   * - verdict for an idle tag
     - discarded, ``verdict_idle`` counted
   * - verdict whose context closed before the slice takes it from its FIFO
     - discarded at the slice, ``verdict_stale`` counted, even when its tag has since reopened on the
       same flow with the same epoch
   * - verdict that covers nothing
     - ``verdict_empty`` counted
   * - packet whose tag is open on another slice
     - all beats accepted and stored, then freed unread, ``packet_mismatch`` counted
   * - packet over 9,216 bytes
     - cut at 9,216 bytes, ``packet_oversize`` counted
   * - last beat with ``in_tkeep`` zero, or not contiguous
     - taken as described under Ingress; ``out_tkeep`` is always contiguous
   * - register access to an unmapped address, or a write to a read-only register
     - ``reg_err`` with ``reg_ack``, nothing changes
   * - ``BIST_CONTROL.start`` while BIST runs
     - ignored
   * - ``mbist_mode`` falling while BIST runs
     - BIST runs to its end
   * - read of ``DIR_ENTRY`` or ``DIR_STATE`` while BIST runs
     - reads 0, no error
