=======================================
Bench case for the slice's late marks
=======================================

The slice's mutant run on commit d930242 left three survivors in control logic: 93, 96 and 101. We read
each of them against the RTL and the specification again. Commit d1cc224 adds one case to
``+test=cover_order`` for 101, and the other two are not visible at the ports. No RTL changed, and the
whole mutant run was not repeated.

Survivor 101
------------

The mutant makes every lookup answer rewrite the head register's late mark for reception slot 1 with
its own hit, whatever slot the answer is for. It shows only when a packet in slot 1 was answered behind
the verdict at the FIFO head and another packet is answered before the late one joins. In the old cases
the late packet was the last packet of its slice, so no answer followed it. A packet that starts after
it can only be answered in the few cycles before its join, and no case hit that window.

The new case in ``+test=cover_order`` makes the window wide. The specification holds every join while a
run queue lacks room, so the case fills the stream run queue:

- With the slice's egress held, forwards of B (1,500 bytes) and C (300 bytes) fill the stream walker and
  its next job, and P1 of tag A (200 bytes) joins.
- Two 2,000-byte packets are armed in reception by forwards, join and fill both entries of the stream
  run queue. A forward for A then waits at the FIFO head.
- P2 of A (500 bytes) is answered behind the forward and waits to join, a 64-byte packet of a new tag is
  answered after it, and a drop for A follows.
- Egress is let go. P1 must leave with the forward, and the drop must free P2 (``packet_drop`` up by
  one).

Each round takes seven reception slots, so over four rounds P2 waits in every slot. The rounds run on
every slice. With the mutation applied by hand to a copy of ``rtl/phb_slice_verdict_fifo.sv``, and on
sign-off's own mutated slice netlist with ``+signoff_mutant=101``, the run fails in round 0 on each slice:

.. code-block:: text

   ERROR cycle 96644: slice 0: egress packet with tag 384 and first word 000001e6 matches no released packet
   ERROR cycle 97140: slice 0 packet_drop rose by 0 for the packet answered behind a waiting forward (round 0)
   ERROR cycle 103684: slice 1: egress packet with tag 408 and first word 00000202 matches no released packet
   NOTE 17 errors
   BENCH FAIL

Survivor 96
-----------

The mutant holds bank 6's memory enable on in every cycle of ``bist_mode``. The March C- controller
raises ``bist_valid`` in every cycle of a run from the one after its start to the last element, so
there is no gap between elements in which an access could be repeated. Extra accesses happen only in
the two cycles before the first one and in the drain cycles after the last one. We listed them on a
copy of the RTL with the mutation in bank 6 of each slice, over the eleven BIST runs of ``+test=bist``.
Slice 0 shows 4 writes and 172 reads:

.. code-block:: text

     4 x write 0 to row 0, pattern 0     two in each of the two runs that follow a core reset
    18 x read of row 16                  two in each of the nine runs that follow another run
   154 x read of rows 0 to 13            fourteen in the drain of each run

Each write puts zeros in row 0 one or two cycles before element 0 writes the same zeros there, with no
read between them. Reads change nothing in the memory models, and every fault kind of the models
(stuck-at, coupling on a rising write, retention) is reset or triggered only by writes. So the
memory state and every compare that sets a fail bit are the same as without the mutation, for any fault
in any row. We ran ``+test=bist`` on sign-off's mutated netlist with ``+signoff_mutant=96`` and it
passes.

We also traced every output of the block in every cycle of ``+test=bist``, on the real RTL and on the
mutated copy, and the two traces are the same. The mutation could reach a port only through
``out_tdata`` while ``out_tvalid`` is low. A functional read of bank 6 issued in the first two cycles of a
run, before the slice's reset arrives, meets the collar's BIST side and returns another word, which the
pin register loads as the reset begins. The interface specification gives ``out_tdata`` a meaning only
with ``out_tvalid``, as for top survivor 6, so no check of the bench can take this up.

Survivor 93
-----------

The stream run queue's entry 1 loads ``push_data`` during reset. The walker takes a run only while the
count covers it, and the flow compare of the queued runs is gated by each entry's valid bit, so the
value loaded in reset is never used. It stays as argued in *Bench cases for surviving mutants*.

Results
-------

``make sim`` on d1cc224 passes all twelve runs, with the rates unchanged:

.. code-block:: text

   PASS test=workload                1198 ms
        FIGURE ingress_gbps 102.29
        FIGURE egress_gbps 102.26
        FIGURE verdict_latency_cycles 9
   PASS test=bist                    2581 ms
   PASS test=contexts                7273 ms
   PASS test=cover_order             8499 ms

The twelve runs took 36.2 s together in ``make sim`` on the shared machine, and ``cover_order`` now runs
136,212 cycles of its 160,000-cycle watchdog.

.. list-table::
   :header-rows: 1

   * - figure
     - commit d930242
     - commit d1cc224
   * - ``make sim``
     - 12 of 12
     - 12 of 12
   * - ``cover_order`` cycles
     - 108,180
     - 136,212
   * - slice mutant 101, ``cover_order``
     - survives
     - fails in round 0 on every slice
   * - slice mutant 96, ``bist``
     - survives
     - survives (not visible)

Not run
-------

Sign-off's mutant check was not repeated for either level, so its counts stay those of the earlier
record. Coverage, gate-level simulation, the bench at ``NUM_BANKS = 4`` and the landing checks were not
run on d1cc224, and sign-off did not time the new bench (19.2 s for the twelve runs before, against the
40 s it allows). The hand-mutated copies and the rebuilt mutant netlist bench were compiled at ``-O0``
outside ``make sim``.
