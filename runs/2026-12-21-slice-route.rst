=================================
Slice routed to GDS at b448396
=================================

We took the slice from synthesis to GDS on the RTL of commit 3a24b33 with the flow of commit
b448396 (``make slice-final slice-views``, 8 threads after the tree, 6 before). It is the first
routed slice and the database that the slice's sign-off run reads.

The changes from the first passes (runs/ 2026-12-21-slice-first-route) did what they were meant to.
The mode pins were buffered, the SRAM buffers fed from three levels above the leaf arrive with the
flops, and hold buffers fell from 7,858 to 4,476. Two faults met on the way:

- The tree left one setup miss, the egress pin register's clock gate, whose enable comes from
  ``out_tready`` (850 ps budget) while the gate sits near the root: -26.7 ps after the tree's repair,
  -18.7 ps after global routing. The ECO stage (``flow/phb_slice/eco.tcl``) found it met once the
  routed database was extracted, and kept the database as it was.
- A blank line added at the end of the ROUTING section of ``config.mk`` changed the routing key, and
  ``make slice-eco`` started global routing again. The line was taken out and the key restored.

.. code-block:: text

   [INFO RSZ-0032] Inserted 3905 hold buffers.              (tree)
   [INFO RSZ-0032] Inserted 571 hold buffers.               (global routing)
   [INFO DRT-0199]   Number of violations = 12348.          (first pass, 28 min)
   [INFO DRT-0199]   Number of violations = 0.              (after 93 min)
   [INFO ANT-0002] Found 0 net violations.
   Every clock gate enable meets setup; the routed database is kept.

.. list-table:: Flow figures (the flow's own timing: SS setup, FF hold, 5% OCV, extracted parasitics)
   :header-rows: 1

   * - figure
     - tree
     - global routing
     - final
   * - setup WNS / TNS
     - -26.7 ps / -26.7 ps
     - -18.7 ps / -18.7 ps
     - +9.8 ps / 0
   * - hold WNS
     - +10.0 ps (estimate)
     - repaired to the 10 ps margin
     - -0.3 ps (one input port, ``in_tdata[14]``)
   * - global routing overflow
     -
     - 0 (16 minutes of extra passes)
     -
   * - detailed routing violations
     -
     -
     - 0
   * - cells without fill and taps
     -
     -
     - 34,565 (4,794 flops, 882 clock buffers, 8,222 repair buffers)
   * - utilization (cells and macros over the core)
     -
     -
     - 56.6%
   * - SLVT share
     -
     -
     - 5.8%

The slow view written from this database gives the slice's own clock insertion as 299.0 ps (rise) to
326.0 ps (fall) at most and 213.2 ps at least. The scan shift check passes on the final netlist
(``make scan-shift-slice``: 8 chains of 599 or 600 flops). Utilization ended 2.6 points above the
floorplan's 54%, which the outline check fails (see signoff/pending). Not checked here: sign-off's
timing, DRC, LVS and IR, which its own run gives.
