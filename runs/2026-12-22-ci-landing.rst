==============================
Landing checks, line-rate virus
==============================

We ran ``.ci/run`` with an empty ``HOME`` on a clean clone of commit ab829ad, which carries the power
virus at line rate, the top's crossing and shift entries and the own top IR check. All nine steps
passed, in about 55 minutes beside the slice's router and the top's sign-off run:

.. code-block:: text

   --- slice_flow passed in 463 s
   --- slice_early passed in 57 s
   --- floorplan_check passed in 3 s
   --- floorplan_check_bad_input passed in 3 s
   --- sdc_check_bad_input passed in 12 s
   --- top_synth passed in 182 s
   --- top_early passed in 78 s
   --- slice_function passed in 2350 s
   --- top_function passed in 2639 s
   9 passed, 0 failed

The function group's figures:

.. list-table::
   :header-rows: 1

   * - level
     - coverage, lines / branches
     - mutants, all / control
   * - phb_slice
     - 99.77% / 99.74%
     - 29 of 30 / 19 of 20, one equivalent each
   * - lilypad_phb
     - 99.44% / 99.02% (was 99.58% / 99.35%)
     - 28 of 30 / 19 of 20

Top coverage fell a little, most likely because the new virus no longer issues timeouts under full
load. The branches left uncovered are in ``phb_top_scanner.sv`` (an open that meets the scanner's row,
and the else of ``read_done``), ``phb_top_verdict.sv`` (two case defaults of the credit counts),
``phb_top_registers.sv`` and ``phb_slice_verdict_fifo.sv``. Which of them the old virus reached was not
checked. Later commits change documents and records only.
