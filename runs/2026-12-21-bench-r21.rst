==============================================
Bench with coverage at arrival and BIST faults
==============================================

We merged the fix of design review R21 and the BIST fault cases onto the bench of commit 99607f4 (commit b538f24) and ran
``make sim`` and sign-off's function group (``--only lock,design,bench,mutants,coverage``) at both levels.

R21. A verdict now covers only the packets whose answers reached the slice before it. Each queued verdict
keeps a late mark for every reception slot answered hit on its flow after it arrived, and never arms a
marked slot. A hit behind a queued verdict of its flow keeps its candidate flow as a spare row, and at
that packet's join the first such verdict takes the chain into the spare row while the packet starts a new
chain in the flow's own row. No reception slot is held. The change adds about 1,270 generic cells to the
slice (24,357 to 25,629 in a flat generic synthesis, most of it in the verdict FIFO). ``+test=cover_order``
now runs 24 rounds, so the waiting forward meets every FIFO entry and the late packet every reception slot,
joined and still in reception, and it is in the slice's sign-off bench list.

BIST faults. The SRAM models take one settable cell fault each (stuck-at, coupling, retention), inert unless
the bench sets it. ``+test=bist`` runs nine BIST passes with faults and checks the exact fail bits, including
a coupling fault in both address orders and a retention fault that only the stated background order finds.
The BIST run grew from 14,676 to 41,444 cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 99607f4
     - this merge
   * - ``make sim``
     - 11 of 12 (``cover_order`` fails)
     - 12 of 12
   * - slice mutants, all modules / control logic
     - 27 of 30 / 18 of 20
     - 28 of 30 / 17 of 20
   * - top mutants, all modules / control logic
     - 24 of 30 / passed
     - 27 of 30 / 16 of 20
   * - slice lines / branches covered
     - 99.23% / 99.15%
     - 99.77% / 99.74%
   * - top lines / branches covered
     - 99.27% / 98.96%
     - 99.58% / 99.35%

Rates are unchanged: 102.29 / 102.26 Gb/s on the workload, 97.48 / 97.38 Gb/s in the power virus, 200.70
Gb/s through one directory bank, verdict latency 9 cycles. The slice's survivors are an unused flow-table
read bit and one entry's queued bit in the test that decides whether a hit keeps its candidate, which at
most keeps that candidate until the packet's join. Not run on this merge: gate-level simulation, the
bench at ``NUM_BANKS = 4`` (12 of 12 on the R21 branch alone), and any layout of the fixed slice beyond
global routing.
