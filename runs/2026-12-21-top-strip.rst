=======================================================
Top against the swapped slice: routed clean
=======================================================

We ran the top from the slice abstract on, with the abstract 1 um short of the slice's outer edge
(commit 91ce7b8), against the routed R21 slice with its 11 Vt swaps. Flow of commit 1ad5b3b, 6
threads, beside the slice's route and sign-off runs.

Abstract and placement. The placed abstract and the routed views written from the swapped database
are equal LEFs (``cmp``). Placement came out as in run 2026-12-21-top-r21, since the obstruction's
strip only changes routing:

.. code-block:: text

   3_place: wns -63.2 ps, hold -3.2 ps, utilization 64.8%, 35,336 cells, SLVT 5.6%

Tree. The routed views of the swapped slice gave the same repair as those from before the swaps:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1019 hold buffers.
   worst slack max 20.04
   worst slack min 5.00

Global route. With the strip, global routing ended without overflow after 42 extra rounds, in 15
minutes:

.. code-block:: text

   M6             1333943         28975            2.17%             0 /  0 /  0
   M7             2322027         25562            1.10%             0 /  0 /  0
   Total         12902399       1046984            8.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 685480 um

On global-route parasitics, setup read -86.4 ps before repair. The resize-only repair (64 cells, 45 of
them Vt swaps, and 7 pin swaps) met its 10 ps margin, and hold repair added 173 buffers, with slice
data inputs (``u_slice*/in_tdata``) as its worst endpoints:

.. code-block:: text

   worst slack max 10.39
   worst slack min 2.81
   14 two-pin nets of 50 um or more route over 1.5 times their bounding box.

The longest detours are four ``reg_rdata`` outputs (about 720 um for a 210 um box). They meet timing,
and we have not traced them yet. The scan_out detour of the earlier run is gone.

Detailed route. The router reached 0 violations after seven passes (17,719, 3,766, 3,194, 89, 17, 17,
0) in 3 h 57 min, beside the slice's route and sign-off runs for its first two passes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 1
     - 17,719
     - 62 min
   * - 2
     - 3,766
     - 86 min
   * - 3
     - 3,194
     - 41 min
   * - 4 to 7
     - 89, 17, 17, 0
     - about 40 min

After pass 2, 2,590 of the violations were on M2 (1,842 of them end-of-line keep-out) and 798 on M3,
in the top's logic between the slices, which the layout picture (``doc/images/lilypad_phb_grt.png``,
placement density after global routing) shows packed around the four directory banks. The flow's
own final report, which reads one extraction for both corners, gave setup +2.73 ps at SS. The routed
top is in ``doc/images/lilypad_phb_route.png``. The GDS merged with the slices' layouts and no orphan cells.
The top has no sign-off run and none of the whole-hierarchy checks yet.

The top was routed against the swapped R21 slice, whose views the sign-off configuration reads. The
slice's next tree (commit ddfcb3e) changes two of its clock leaves, so the top's tree will be built
again against that slice's views.
