===========================
Landing checks, clean clone
===========================

We ran ``.ci/run`` on a fresh clone of commit c3134f0 with an empty ``HOME`` and ``CI=true``, with
nothing built beforehand. The function checks of both levels ran beside the flow steps.

.. code-block:: text

   --- slice_flow passed in 523 s
   --- slice_early passed in 68 s
   --- floorplan_check passed in 4 s
   --- floorplan_check_bad_input passed in 4 s
   --- sdc_check_bad_input passed in 13 s
   --- top_synth passed in 217 s
   --- top_early passed in 88 s
   --- slice_function passed in 917 s
   --- top_function passed in 1370 s
   9 passed, 0 failed

The top's function group ends open, not failed: its mutants check caught 24 of 30 (80%, 85%
needed), which ``signoff/pending`` lists. The slice's passes with 26 of 30 and 18 of 20.

The whole run took about 27 minutes, over the 20 minutes aimed at. The top's mutants check is the
longest step (about 13 minutes of its 23), and it runs beside the slice flow.
