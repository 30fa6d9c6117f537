=====================================
Top-level bench on the RTL, two sizes
=====================================

We ran the eleven runs of the top-level bench (``make sim``, Verilator 5.046) on the RTL of commit
adcf8d8, once as built (``NUM_BANKS = 8``) and once with the slices at ``NUM_BANKS = 4``
(``make sim-banks4``, which builds a copy of ``rtl/phb_slice.sv`` with the other default). Sign-off's
bench check (``signoff run signoff/lilypad_phb.toml --only bench``) ran the default build as well.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 306 s
   figures: bench_ingress_gbps=98.41 bench_egress_gbps=98.3 bench_verdict_latency_cycles=9 bench_one_bank_gbps=204.8

Every run passed in both builds, and the runs took 9 s together at either size. The figures are the
same at both sizes.

.. list-table::
   :header-rows: 1

   * - run
     - ingress (Gb/s)
     - egress (Gb/s)
     - verdict latency (cycles)
   * - workload
     - 102.29
     - 102.26
     - 9
   * - virus
     - 98.41
     - 98.30
     - 9
   * - contexts, every tag in one directory bank
     - 
     - 204.80 (four slices)
     - 

The power virus falls short of line rate. With one context a packet on all four slices, every
released packet needs its own verdict, so the verdict port must pass one verdict a cycle. The top
serves one verdict slot a cycle over its four directory banks, which sustains about 0.975 a cycle,
and the bench's drops come from the timeout scanner on a backlog. The ingress and egress goals of
the top are judged on this run, so they are open (``signoff/pending``).

The bench found one fault of the RTL on the way, on commit 825e5ff: a stream walk released packets
that joined after its verdict was taken. It was fixed in the slice's walker, and the ``actions`` run
now tests the case directly.

Not run here: gate-level simulation, coverage, and the Murphi models.
