=========================================
Slice: first clock tree and routing passes
=========================================

We took the slice past placement for the first time on the RTL of commit 295e81a
(``make slice-final``, 8 threads). Neither pass reached a routed database. Both showed faults in the
flow's setup that the next run (runs/ 2026-12-21-slice-route) was started without.

First pass: the SRAM clock pins on leaves
-----------------------------------------

``flow/scripts/pre_cts.tcl`` detaches the 13 SRAM clock pins before the tree, and the first version
of ``post_cts.tcl`` hung each pin on the nearest ungated leaf. Four banks landed on one leaf, 100 to
143 um from its buffer, and hold repair stopped at the buffer limit:

.. code-block:: text

   u_banks.g_bank\[7\].u_bank.u_macro/clk on clknet_leaf_112_clk_core_regs, 143.348 um from its driver
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6761 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Each SRAM now gets a buffer of its own beside its clock pin.

Second pass: routing
--------------------

With the SRAM buffers fed from the leaf's parent, the tree and repair passed, with 6,255 hold
buffers, setup +6.5 ps and hold +20.0 ps (placement parasitics). The tree reaches the flops 316 ps
after the clock pin at SS. Global routing needed 15 minutes of extra passes before it ended without
overflow (26% of the resources used), and repair there added 1,603 hold buffers for the banks'
write data, whose clocks came from a long wire at the leaf's parent:

.. code-block:: text

   78.69  241.18 ^ clkbuf_sram_5/Y (BUFx8_ASAP7_75t_L)
   [INFO RSZ-0032] Inserted 1603 hold buffers.

Detailed routing took 32 minutes for its first pass and ended it with 14,820 violations, 80% of them
on M2 (end-of-line keep-out, shorts and spacing between abutting cells). The second pass was at
11,170 after 14 minutes when we stopped the run. Three other faults were found on the way:

- ``func.sdc`` put scan_en, test_mode and bist_mode under case analysis in the flow too, so their
  nets were constant and never buffered: scan_en reached 4,815 pins from the port and an INVx1 on
  the collar select drove 1,044 pins. The flow now leaves them free (``FLOW_MODE_PINS_FREE``).
- A hold margin of 20 ps put buffers on 5,367 scan paths, most within 18 ps.
- A cell count of about 42,000 with 7,858 hold buffers, against 28,000 before the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - stage reached
     - tree (repair failed)
     - detailed routing, second pass (stopped)
   * - hold buffers
     - 6,761 at the limit
     - 6,255 at the tree, 1,603 at global routing
   * - setup WNS after repair
     - not reached
     - +6.5 ps at the tree
   * - global routing overflow
     - not reached
     - 0, after 15 minutes of extra passes
   * - detailed routing violations
     - not reached
     - 14,820 after the first pass

Changes for the next run: SRAM buffers fed three levels above the leaf, mode pins free in the flow
with their setup left to the shift and mbist modes, a hold margin of 10 ps, and one free site beside
each cell from the tree on. Not checked: timing after routing, DRC, LVS and IR.
