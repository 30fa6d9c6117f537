===================================
Bench: stale forwards in every entry
===================================

Sign-off's mutant check on the slice left a verdict FIFO mutant alive at commit 3a24b33: with the stale
mark of one store entry held at 0, every bench run still passed. The reopened-flow case of
``+test=contexts`` put its one stale forward in whatever entry the write pointer gave it, never in entry 14.
Commit 99607f4 adds two cases and changes no RTL:

- ``+test=contexts``: tag A parks a packet on flow f with epoch e, 255 other opens follow, and A's next packet
  is held in reception while egress is held. A drop of A arms the held packet, three forwards fill the stream
  walker, and fifteen forwards of A fill all fifteen store entries. The armed join closes A, A reopens on f
  with epoch e, and ``verdict_stale`` must rise by 15 while the reopened packet waits for its own forward.
- ``+test=actions``: a drop walks 72 cells of flow f while A's next packet keeps the context open, and a
  forward on flow f+2 accepted about 16 cycles later must show its first beat within 12 cycles.

Both cases were run against hand-made copies of the mutated RTL and fail there ("a forward of the closed
context of tag 724 released packet 4050 of its reopened context", and "forward on flow 2 waited 71 cycles").

.. list-table::
   :header-rows: 1

   * - figure
     - commit 3a24b33
     - commit 99607f4
   * - ``make sim``
     - 11 of 12 (``cover_order`` fails, R21)
     - 11 of 12 (``cover_order`` fails, R21)
   * - slice mutants, all modules / control logic
     - 25 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - top mutants, all modules / control logic
     - 24 of 30 / passed
     - 24 of 30 / passed
   * - lines / branches covered (top configuration)
     - 99.27% / 98.96%
     - 99.27% / 98.96%

Figures come from ``signoff run ... --only lock,design,bench,mutants(,coverage)`` at both levels on 99607f4.
The bench's rates are unchanged (102.29 / 102.26 Gb/s workload, 97.48 / 97.38 Gb/s virus, latency 9). The
slice's three survivors change only BIST with fault-free memory models or an unused flow-table read bit. The
top's six include three of that kind, and three that move a verdict by a few cycles where the specification
states no rate. Not run on 99607f4: gate-level simulation and the bench at ``NUM_BANKS = 4``.
