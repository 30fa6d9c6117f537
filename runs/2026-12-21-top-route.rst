==================================
Top against the routed slice views
==================================

We rebuilt the top from synthesis against the routed slice's views (LEF and one Liberty view a corner
from the slice's ECO variant, before its hold buffers), with 8 threads, on the flow of commit aeec786
and the RTL of commit 99607f4. It reached detailed routing, which we stopped after its first pass; fill, GDS and
sign-off were not reached.

Scan pins. The upper slices' scan pass-throughs had missed setup by up to 68 ps with every scan pin on
the south edge. ``flow/lilypad_phb/floorplan.tcl`` now puts each slice's scan pins on the die edge straight
across that slice from its own scan pins (north for the upper slices, south for the lower), and keeps the
top's four chains on the south edge beside the centre.

Tree. The trunk and slice branches are as before; the top's registers were balanced to the routed view's
insertion (256 ps), about 40 ps lower than the tree-database view's.

.. code-block:: text

   Clock insertion at SS after repair: slice pins 253.9 to 254.3 ps, top registers 466.9 to 534.6 ps
   (mean 505.0), SRAMs 457.9 to 464.0 ps.
   [INFO RSZ-0032] Inserted 1596 hold buffers.
   worst slack max 2.90
   worst slack min 5.00

Global routing. Twice the stock repair after global routing ran for about 80 minutes and stopped:

.. code-block:: text

   [INFO DPL-0035]  wire17134
   [ERROR DPL-0036] Detailed placement failed.

Repair legalizes after each move with the placer's default reach of 100 rows (27 um), and a buffer that
repair put on a net crossing a slice can stand 90 um from the nearest row. A wrapper of the legalizer in
the stage's hook did not help, since repair calls it from inside. The stage now skips repair
(``SKIP_INCREMENTAL_REPAIR = 1``) and relies on the repair on the tree: global routing took 12 minutes
with no overflow on any layer.

.. list-table:: Global route, SS, global-route parasitics, no repair after the tree
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS
     - -178.4 ps / -1,901 ps
   * - worst paths
     - ``u_slice2`` to ``scan_out[26]`` -178.4 ps; ``u_verdict.queue_read`` to a directory bank -46.4 ps;
       one event counter to another -32.1 ps
   * - overflow
     - none, 8.6% of the resources

Detailed routing. The first pass took 61 minutes at 8 threads and left 18,357 violations, most of them on
M2 between neighbouring cells:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4
   Recheck             12   2186      0   1515      0    420
   Short                0   1618     47    403      7     37
   eolKeepOut           0   7260      0    873      0    265

The slice showed the same pattern (14,800 after its first pass) until legalization kept one site free
beside each cell from the tree on. The top had no such padding, so it now gets
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1`` as the slice does. At about 30 minutes a pass the route would not
have ended in this session, so we stopped it.

The scan miss is a global-route detour: the net from the buffer above ``u_slice2``'s scan pins to
``scan_out[26]`` runs on M2 and M3 down the channel and back along the south edge (69 fF, so about
400 um of wire, and 1.3 ns of slew at the pin) instead of crossing the slice on M7 (175 um). Only this
net's guides were read. Open: steering those nets onto M7 over the slices, the two internal paths, and the rest of
the run (detailed routing, GDS, sign-off).
