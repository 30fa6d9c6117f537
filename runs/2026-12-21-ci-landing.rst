=====================
Landing checks, R21
=====================

We ran ``.ci/run`` with an empty ``HOME`` on a clean clone of commit a3d8362, which carries the R21 fix,
the BIST fault cases and the slice's hold ECO stage. All nine steps passed:

.. code-block:: text

   --- slice_flow passed in 467 s
   --- slice_early passed in 67 s
   --- floorplan_check passed in 5 s
   --- floorplan_check_bad_input passed in 6 s
   --- sdc_check_bad_input passed in 20 s
   --- top_synth passed in 227 s
   --- top_early passed in 95 s
   --- slice_function passed in 2240 s
   --- top_function passed in 2755 s
   9 passed, 0 failed

The function group ran at both levels in the background, three cores each, and set the run's length of
about 48 minutes. The machine was shared with other jobs, so the times are not those of an idle host.
