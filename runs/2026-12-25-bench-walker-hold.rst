==================================================
Bench: walker hold on every slice, duplex 48 bytes
==================================================

Two bench cases were added in 1106d95 on RTL bec56ae, each inside a run that sign-off already takes.
``walk_hold`` runs in ``+test=actions`` on every slice in turn. ``duplex48`` runs in
``+test=workload`` after ``backlog48``. Each can still be run alone by its name.

Cause
-----

The landing checks of run 2026-12-24-relayout left top mutant 4 alive. It inverts ``~walk_end`` at a
job's start in the stream walker of slice 2, so a walk longer than one cycle no longer holds its flow,
and a drop of the same context is decided while the walk still runs. The interface gives the rule (a
verdict waits while the other walker still releases packets of the same context). The existing case
``held_walk_case`` in ``+test=actions`` checks it on slice 0 only. A copy with the inversion in every
slice fails that case, but a fault in one of the other three slices went unseen.

No run had ingress and egress both busy with 48-byte packets. ``backlog48`` releases contexts that
were stored before, with ingress idle, so the link port served the stream walker alone. With traffic in
both directions each one-cell packet costs the link port its own word, a tail rewrite and a walker read,
which is the budget that the specification's Throughput section gives for one beat a cycle.

Cases
-----

- ``walk_hold``: with egress held, forwards of two other tags fill the stream walker and its next job,
  and a forward of tag T (three packets of 1,500 bytes) waits at the FIFO head. The next packet of T
  (1,024 bytes) starts after that verdict and is held in reception, so the forward covers only the
  chain and the context stays open. Egress is let go until T's first beat is out and held again, the
  packet joins, and a drop of T follows. ``packet_drop`` of the slice must not move for 300 cycles
  while T's walk stands, and must rise by exactly one once egress runs again.
- ``duplex48``: every slice stores 12 contexts of four 48-byte packets, in directory bank s for slice
  s. Their forwards are then given while new contexts of four 48-byte packets stream in, each with a
  forward 48 cycles after its last packet starts. After 400 cycles a window of 1,200 cycles counts the
  beats in and out of every slice with ``out_tready`` high and the sender never idle. Each direction
  must reach 102 Gb/s. A slice under it prints a ``MISS duplex48`` line and fails the run.

Results
-------

``make sim`` and ``make sim-banks4`` on 1106d95 pass 12 of 12 runs each. The whole of ``make sim``
took 27 s, with ``+test=actions`` at 2.4 s and ``+test=workload`` at 1.2 s.

.. code-block:: text

   PASS test=workload                1234 ms
        FIGURE duplex48_cycles 1200
        FIGURE duplex48_in_beats 1200
        FIGURE duplex48_out_beats 1200
        FIGURE duplex48_in_gbps 102.40
        FIGURE duplex48_out_gbps 102.40
   NOTE slice 2 duplex48 window of 1200 cycles: 1200 beats in (102.40 Gb/s), 1200 beats out (102.40 Gb/s)

Each slice carries one beat a cycle in each direction through the whole window, at eight and at four
banks. The checks were seen to fail on two copies of the RTL built in the build folder and not kept:

- a copy of bec56ae with the mutant's inversion in slice 2 alone, which fails ``+test=actions`` and
  ``+test=walk_hold`` while ``held_walk_case`` on slice 0 still passes:

  .. code-block:: text

     ERROR cycle 9340: slice 2: packet 48 of tag 31 dropped while the stream walker still released packets of its context
     BENCH FAIL

- the RTL of ae8757b, before the walker asked for a job's first link read in its first cycle, on
  which ``duplex48`` misses on every slice. The egress falls further than in ``backlog48`` (72 beats
  in 78 cycles there), because ingress and the tail rewrites take the link port first:

  .. code-block:: text

     MISS duplex48 slice 2: 1200 beats in and 960 out in 1200 cycles (102.40 and 81.92 Gb/s, at least 102.0 each way)

Sign-off's function group of the top (``--only lock,design,bench,mutants,coverage``) was then run once
on 1106d95, limited to four cores, and took 49 minutes. Mutant 4 is now caught by ``+test=actions``, and
the survivors are the three that ``make mutant-proofs`` proves equivalent:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2532 s
   PASS  coverage     3 of 3 items passed, 2535 s
   PASS  mutants      2 of 2 items passed, 2950 s
   4,all,caught,test=actions,"rtl/phb_slice_stream_walker.sv:309: '~walk_end' inverted, in the logic of u_slice2.u_control.u_stream.active"

.. list-table::
   :header-rows: 1

   * - figure
     - RTL ae8757b
     - RTL bec56ae, slice 2 mutated
     - RTL bec56ae
   * - ``duplex48`` beats in and out in 1,200 cycles, worst slice
     - 1,200 and 960 (MISS)
     - not run
     - 1,200 and 1,200
   * - ``walk_hold``, slices passing
     - not run
     - 3 of 4
     - 4 of 4
   * - ``make sim`` and ``make sim-banks4``
     - not run
     - not run
     - 12 of 12 each
   * - top mutants caught (sign-off), all and control
     - not run
     - not run
     - 28 of 30 and 19 of 20 (27 and 19 before)
   * - top coverage of lines and branches (sign-off)
     - not run
     - not run
     - 99.32% and 98.72%, as before

Not run
-------

- The slice's function group, which runs the same bench on slice 0, was not run again.
- ``duplex48`` was not run on a four-bank copy of ae8757b, and not with ``out_tready`` toggling.
