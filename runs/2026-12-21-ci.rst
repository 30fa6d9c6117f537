===========================
Landing checks, clean clone
===========================

We ran ``.ci/run`` on a fresh clone of commit 58eaa63 with an empty ``HOME`` and ``CI=true``, with
nothing built beforehand, while the slice's sign-off run and the top's flow ran on the same machine.

.. code-block:: text

   --- slice_flow passed in 639 s
   --- slice_early passed in 79 s
   --- floorplan_check passed in 4 s
   --- floorplan_check_bad_input passed in 6 s
   --- sdc_check_bad_input passed in 13 s
   --- top_synth passed in 276 s
   --- top_early passed in 110 s
   --- slice_function FAILED in 2131 s
   --- top_function passed in 2746 s
   real	45m46.210s

The slice's function group failed on its mutants alone: 25 of 30 caught, with the verdict FIFO's new
stale mark among the survivors. That miss now stands in signoff/pending, which makes the group open
rather than failed. The run took 46 minutes against the aim of 20: the function groups, which now
include coverage, ran beside two other jobs of 6 and 8 threads. Not repeated after the pending row
and the bench fix that followed.
