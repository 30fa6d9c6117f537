=========================================
Top against the R21 slice: global routing
=========================================

We placed the top against the placed R21 slice's abstract and built its tree against the routed slice's
views from before the slice's Vt swaps (flow of commit e55677e, 8 threads). Global routing failed with
overflow, so detailed routing, GDS and sign-off were not reached.

Placement and tree.

.. code-block:: text

   3_place: wns -63.2 ps (ideal clocks, u_verdict.queue_read[5] to a directory bank in 26 levels),
            hold -3.2 ps, utilization 64.8%, 35,336 cells, SLVT 5.6%
   Clock insertion at SS after repair: slice pins 253.3 to 253.7 ps, top registers 488.8 to 559.0 ps
   (mean 523.0), SRAMs 478.5 to 482.2 ps.
   [INFO RSZ-0032] Inserted 1019 hold buffers.
   worst slack max 20.04
   worst slack min 5.00

The tree's repair now keeps 20 ps of setup margin, which it met, on placement parasitics.

Global routing. With M8 in its range (run 2026-12-21-top-m7), the stage ended after 30 extra rounds
with overflow on M6 and M7 over the slices:

.. code-block:: text

   M6             1321441         30409            2.30%             3 /  1 / 1781
   M7             2315556         32532            1.40%             1 /  4 / 445
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 1,464 congested tiles, 1,104 belong to ``scan_out`` nets and 292 to ``reg_rdata``, all with
capacity 0. The trial of run 2026-12-21-top-m7 routed without overflow on the earlier abstract, whose
bloated obstructions left a strip of 1.5 to 2.1 um free along each slice's outer edge. The abstract now
blocks the whole slice (so that the placed and routed LEF agree), and that strip is gone. A wire from a
north or south pin has to move sideways from the pin's M7 track to its load's column somewhere, and over
the slice there is no horizontal layer: global routing put those steps over the slices and could not
move them out in 30 rounds.

Fix, checked at global route only. We took the tree's database, swapped the slices to an abstract whose
obstructions stop 1 um short of the outer edge (0 to 176.12 um of 177.12), and ran global routing
with the stage's layer settings: no overflow on any layer after 14 extra rounds.

.. code-block:: text

   M6             1335816         33664            2.52%             0 /  0 /  0
   M7             2323054         31159            1.34%             0 /  0 /  0

``flow/scripts/block_lef.tcl`` now writes that obstruction at both stages and stops with an error when
the slice's own bloated obstruction reaches into the strip. The routed slice's reaches 175.595 um, so a
strip of 2 um fails as it must:

.. code-block:: text

   An obstruction of /tmp/strip_bad.lef reaches y = 175.595 um, into the free strip above 175.120 um.

The placed abstract and the routed view written with it are equal (``cmp``). The top's stages from
synthesis on were not run again with it in this session.
