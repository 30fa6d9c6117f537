==========================
Bench at commit 3a24b33
==========================

We ran the bench (``make sim``, Verilator, twelve runs) on the RTL and bench of commit 3a24b33, after
the directed cases of the plan's second reading and the fixes they called for. Sign-off's coverage and
mutant checks were run on the eleven runs of its bench list (``--only bench,mutants,coverage``).

Eleven runs pass. ``+test=cover_order`` fails, as it must until design review R21 is fixed: in both of
its rounds the second packet of tag A leaves with the forward that waited in the FIFO, and slice 0's
``packet_drop`` counter does not rise.

.. code-block:: text

   FIGURE ingress_gbps 102.29        (workload)
   FIGURE egress_gbps 102.26
   FIGURE verdict_latency_cycles 9
   FIGURE ingress_gbps 97.48         (virus)
   FIGURE egress_gbps 97.38
   FIGURE one_bank_gbps 200.70       (contexts, four slices)

.. list-table::
   :header-rows: 1

   * - figure
     - commit 295e81a
     - commit 3a24b33
   * - runs passing
     - 11 of 11
     - 11 of 12 (``cover_order`` fails)
   * - power virus, ingress / egress
     - 98.41 / 98.30 Gb/s
     - 97.48 / 97.38 Gb/s
   * - one directory bank, four slices
     - 204.80 Gb/s
     - 200.70 Gb/s
   * - lines / branches covered (top configuration)
     - 99.25% / 98.94%
     - 99.27% / 98.96%
   * - mutants caught, all modules / control logic
     - 24 of 30 / passed
     - 24 of 30 / 15 of 20

The virus and one-bank figures fell because the timeout scanner now visits every open context while
``TIMEOUT`` is 0 and takes a bank slot in every 49. The bench found two top faults on the way: a
written ``PRESCALE`` took effect only when the old count ran out, which made timeouts about 58,000
cycles late, and a scanner stopped by ``TIMEOUT = 0`` let a context's age alias once it was 4,096 ticks
old. Both are fixed. Sign-off measures 11.6 s for its eleven runs.

Not run on this commit: the bench at ``NUM_BANKS = 4`` after the last top change (11 of 12 on the
working tree of 02:00), and the slice configuration's mutants.
