=================================
Bench cases for surviving mutants
=================================

Sign-off's mutant check on commit b341d81 left seven survivors at the top (three in the draw over all
modules, four in control logic) and two in the slice. We read each against the RTL and the
specification, added cases to the bench where the change reaches the ports, and ran ``make sim`` and
sign-off's function group (``--only lock,design,bench,mutants,coverage``) at both levels on commit
d930242. No RTL changed.

The bench already has the twelve runs that sign-off allows, so the cases extend existing runs:

- ``+test=cover_order`` runs its 24 waiting-forward rounds on every slice, not only slice 0. It then
  fills all 15 FIFO entries of each slice with forwards of one tag, lets them drain, and checks that a
  hit answered afterwards gives its candidate back (``OCCUPANCY`` shows one flow in use).
- ``+test=actions`` walks drops of other flows on every slice while a forward of tag A waits. Two
  drop runs of A's flow, both holding it, finish first, and over four rounds the second of them lands
  in each entry of the drop run queue. The forward must show its first beat within the verdict
  latency of 12 cycles.
- ``+test=backpressure`` races port verdicts (valid half the time) against timeout issues for the
  last credits of each slice in turn. The slice's egress takes a beat in one cycle of twelve or so,
  and every forward and every timeout must take effect.

Each mutation was also applied to a copy of the RTL outside ``rtl/``, switched on at the instance
that sign-off names, and the new bench was run on that copy. The four top mutants were run again on
sign-off's own mutated netlist (``+signoff_mutant=N``) with the same result.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - verdict
   * - top 6
     - pin register of ``out_tkeep``, ``out_tlast`` and ``out_tuser`` without its reset (slice 0)
     - not visible as specified, see below
   * - top 9
     - link memory enabled in every cycle (slice 2)
     - equivalent, see below
   * - top 27
     - offset of drop run queue entry 2 with bit 1 inverted (slice 3)
     - caught by ``actions``: "slice 3: a forward of tag 90 waited 71 cycles behind drops of other
       flows (round 1)"
   * - top 90
     - late cut of verdict FIFO entry 2 never set (slice 1)
     - caught by ``cover_order``: "close reads 409 with 408 contexts opened and all drained"
   * - top 92
     - head register taken as a late candidate only when stale (slice 2)
     - caught by ``cover_order``: "slice 2: egress packet with tag 256 and first word 00000145
       matches no released packet"
   * - top 94
     - bank queue 3, entry 1 not loaded during reset
     - equivalent, see below
   * - top 102
     - slice 2's credits ignored in the three-credit room test
     - caught by ``backpressure``: "slice 2: packet 899, ruled forward during the credit race, was
       not released"
   * - slice 18
     - lower flow-table half read for every flow
     - equivalent, see below
   * - slice 21
     - FIFO entry 11 taken as a queued verdict of every flow when a hit is answered
     - caught by ``cover_order``: "slice 0 has 2 flows in use with one context open and its verdicts
       drained"

Top 27 blocks a forward behind a drop run of its flow that has already been walked, whenever the
drop walker is busy with the entry after it and the next entry waits. The old cases never had a
finished run that holds a flow in entry 2 with the queue wrapped round it. Top 90 and 92 sit in
slices 1 and 2, and the waiting-forward rounds ran only on slice 0. Top 102 lets a timeout issue and a
port verdict go together when slice 2 has only two credits beyond those in flight, so one verdict too
many reaches a full FIFO and verdicts are lost. Slice 21 keeps a hit's candidate until the packet
joins, which shows in ``OCCUPANCY`` once entry 11 holds an unmarked verdict.

Mutants that the ports do not show
----------------------------------

- Top 6. The pin register's clock gate is open during reset, so without the reset it loads the
  landing beat. The flight register and the output FIFO clear at the first reset edge, and from the
  second edge on that beat is all zero, as the reset value is. A reset reaches the slice for at least
  four cycles, so the change shows only in the cycle after the first reset edge, while ``out_tvalid``
  is low. The interface specification gives ``out_tkeep``, ``out_tlast`` and ``out_tuser`` a meaning only
  with ``out_tvalid``, and states no value for them in reset, so no check of the bench can take this up.
- Top 9. ``access_write`` keeps its own grant terms, so the change adds only reads, of the word at the
  last granted address, in cycles with no access. The stream walker, the drop walker and the following
  read take the link word only in the cycle after their own access, so an added read is never used.
- Top 94. The queue entry has no reset value, and the enable term loads it with the skid register
  during reset. A bank queue reads an entry only while its count covers it, and the count and pointers
  clear in reset, so every entry that is read was written by a push after the reset.
- Slice 18. The lower half is also read for flows 128 to 255, but the word is taken from the half that
  the registered bit 7 selects, in the cycle after the read. The added read changes nothing that is
  used.

The four copies with these mutations pass all twelve runs of the new bench.

The slice run on commit d930242 also lists three survivors in control logic that were there before
and were not taken up here:

- 93 is the same kind as top 94, in the stream run queue. An entry is read only while the count
  covers it, so its load during reset is never used.
- 96 enables bank 6 in every BIST cycle. A BIST write left on the access register could then write
  its pattern again between elements, which a retention fault in bank 6 would show. The bench's fault
  cases put no fault in that bank.
- 101 selects the head's late mark for reception slot 1 in the update. A copy that drops that mark in
  every cycle without a slot-1 answer fails ``cover_order`` at once, so the mutant is most likely
  the narrower one, in which every answer rewrites the slot-1 mark with its own hit. It would then show
  only when another packet is answered while a late packet in slot 1 waits behind the head verdict,
  and no case does that yet.

Results
-------

.. code-block:: text

   lilypad_phb
   PASS  bench        16 of 16 items passed, 2737 s
   PASS  coverage     3 of 3 items passed, 2754 s
   PASS  mutants      2 of 2 items passed, 3694 s
           note: survivor 6 (all): rtl/phb_slice_egress.sv:111: u_slice0.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_slice0.u_egress.out_tuser
           note: survivor 9 (all): rtl/phb_slice_link_port.sv:86: 'grant_write | grant_rewrite' stuck at 1 in 'grant_write | grant_rewrite | grant_stream', in the logic of u_slice2.u_control.u_link.access_valid
           note: survivor 94 (control): rtl/phb_top_verdict.sv:151: '~rst_n' stuck at 0, in the logic of u_verdict.gen_queue[3].gen_entry[1].entry_enable
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

   phb_slice
   PASS  bench        15 of 15 items passed, 2728 s
   PASS  coverage     3 of 3 items passed, 2756 s
   PASS  mutants      2 of 2 items passed, 3906 s
           note: survivor 18 (all): rtl/phb_slice_flow_table.sv:60: u_control.u_table.read_flow[7] stuck at 0 in 'read_flow[7] == half[0]', in the logic of u_control.u_table.g_half[0].u_collar.func_read
           note: survivor 93 (control): rtl/phb_slice_ctl_run_queue.sv:48: '~rst_n' stuck at 0 in 'push & write_pointer == POINTER_W'(index) | ~rst_n', in the logic of u_control.u_stream_runs.g_entry[1].u_gate.enable
           note: survivor 96 (control): rtl/phb_collar_sp.sv:53: u_banks.g_bank[6].u_collar.access_valid stuck at 1 in 'bist_mode ? access_valid : func_enable', in the logic of u_banks.g_bank[6].u_collar.mem_enable
           note: survivor 101 (control): rtl/phb_slice_verdict_fifo.sv:272: bit 1 of 'head_late_now[answer_slot] = answer_hit & head_named' stuck at 1 as the condition of 'head_late_now[answer_slot] = answer_hit & head_named', in the logic of u_control.u_verdicts.head_late_now (Yosys's $bwmux, pin S, bit 1 of 4)
   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - commit b341d81
     - commit d930242
   * - ``make sim``
     - 12 of 12
     - 12 of 12
   * - top mutants, all modules / control logic
     - 27 of 30 / 16 of 20
     - 28 of 30 / 19 of 20
   * - slice mutants, all modules / control logic
     - 28 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - top lines / branches covered
     - 99.58% / 99.35%
     - 99.58% / 99.35%
   * - slice lines / branches covered
     - 99.77% / 99.74%
     - 99.77% / 99.74%
   * - bench cycles, ``actions`` / ``backpressure`` / ``cover_order``
     - 23,900 / 18,252 / 27,492
     - 40,372 / 51,332 / 108,180

Rates are unchanged: 102.29 / 102.26 Gb/s on the workload, 97.48 / 97.38 Gb/s in the power virus,
200.70 Gb/s through one directory bank, verdict latency 9 cycles. Sign-off measures 19.2 s for the
twelve runs, against 15.8 s before and the 40 s that it allows.

Not run
-------

Not run on commit d930242: gate-level simulation, the bench at ``NUM_BANKS = 4``, and the landing
checks. The copies with the mutations were built at ``-O0`` outside ``make sim``. The protocol model
notes (Bench cases) still describe the waiting-forward rounds of ``cover_order`` as run on slice 0
alone, and need a line for the other slices.
