=========================================
Bench: 48-byte backlog and BIST pin edges
=========================================

Two bench runs were added in 24e48d1 for design review R26 and R27. ``backlog48`` stores six contexts
of four 48-byte packets on every slice (one cell of three beats each) and then gives their forward
verdicts back to back with ``out_tready`` high. Every slice must then carry an egress beat in every
cycle from its first to its last, whole contexts in verdict order. ``bist_edges`` runs memory BIST
three times from the pin and counts the edges of ``mbist_done``. A run must come from exactly one
rising edge of ``mbist_mode``, raise ``mbist_done`` 2,560 to 2,600 cycles after that edge and clear
the fail bits of the run before.

Cause
-----

On the RTL of ae8757b (branch point 95a956f) ``backlog48`` fails at eight and four banks. Every slice
idles one cycle after the first cell of each job, so a context of 12 beats takes 13 cycles:

.. code-block:: text

   ERROR cycle 733: slice 0: egress idle for 1 cycle before beat 4 of 12 of context 0 (tag 20)
   ERROR cycle 733: slice 0: egress idle for 1 cycle before beat 4 of 12 of context 1 (tag 24)
   NOTE slice 0: 72 beats of 6 contexts of four 48-byte packets in 78 cycles
   ERROR cycle 733: slice 0: 72 beats took 78 cycles, 6 of them idle in 6 gaps
   FIGURE backlog48_beats 72
   FIGURE backlog48_cycles 78

The gaps come only inside a job, after its head cell. The step from one context to the next has no
idle cycle, so the next-job register works as the specification (Stream walker) gives it. ``bist_edges``
passes on that RTL.

Fix
---

RTL 00997d0 asks for a job's first link read in the job's first cycle (R26). RTL bec56ae registers
``mbist_mode`` once before the edge is found (R27), so a run starts one cycle later. The bench was not
changed for either. ``bist_edges`` does not fix the cycle in which a run starts after the edge.

Results
-------

``make sim`` and ``make sim-banks4`` on the merge 27c5c9b (RTL bec56ae) pass all 14 runs each. Sign-off's
bench takes at most 12 runs (``fail bench/runs: 14 runs (at most 12)``), so the two tests were then
moved into the runs beside them: ``+test=workload`` runs ``backlog48`` after the workload, and
``+test=bist`` runs ``bist_edges`` after its own checks. Both still pass with the same figures, and each
test can still be run alone by its name. The lines below are from the runs alone:

.. code-block:: text

   PASS test=backlog48                217 ms
        FIGURE backlog48_beats 72
        FIGURE backlog48_cycles 72
   PASS test=bist_edges               593 ms

   NOTE run C: mbist_done fell in cycle 2 after the rising edge of mbist_mode
   NOTE run C, two more edges during the run: mbist_done rose 2578 cycles after the rising edge of mbist_mode, 2576 after it fell

.. list-table::
   :header-rows: 1

   * - figure, eight and four banks alike
     - RTL ae8757b
     - RTL bec56ae
   * - ``backlog48``, worst slice
     - 72 beats in 78 cycles (FAIL)
     - 72 beats in 72 cycles
   * - ``mbist_done`` fall after the edge
     - cycle 1
     - cycle 2
   * - ``mbist_done`` rise after the edge
     - 2,577 cycles
     - 2,578 cycles
   * - other runs of ``make sim``
     - 12 of 12 pass
     - 12 of 12 pass

The checks of ``bist_edges`` were seen to fail on two copies of the BIST controller built in the build
folder and not kept. A start from the level of the pin fails run A, because ``mbist_done`` falls again
one cycle after the run with ``mbist_mode`` held high. A start that does not clear the collars' fail
bits fails run B, because ``BIST_FAIL_SLICE`` reads 0x7FF during the run and ``mbist_fail`` is high at
its end.

Not run
-------

- Sign-off's bench, mutants and coverage were not run with the two new runs.
- ``bist_edges`` judges the slices' ports from the third cycle after ``mbist_done`` falls. In run B on
  ae8757b, ``in_tready`` was still high one cycle after the fall. The documents give the port edges of
  a core reset but not of a BIST start.
- No copy of the controller that queues an edge seen during a run was built. ``bist_edges`` would see
  one as a fall of ``mbist_done`` within 200 cycles after run C.
