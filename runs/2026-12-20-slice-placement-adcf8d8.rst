==================================
Slice placement at commit adcf8d8
==================================

We placed the slice from synthesis through detailed placement on the RTL of commit adcf8d8
(``make slice-place``, 8 threads), the RTL the bench passes on, after the last slice changes: the
read request registered at the control unit's output, back-to-back walks and the drop queue.
Timing is the project's ``func.sdc`` at the slow corner with scan flops, clock gates, 5% OCV (10%
on the SRAM views), 35 ps of setup uncertainty and ideal clocks (``flow/scripts/report_stage.tcl``).

.. code-block:: text

   Startpoint: out_tready (input port clocked by clk_core)
   Endpoint: u_egress.u_fifo.write_pointer[1]$_SDFFE_PN0P_
                                 64.3   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS at SS, func
     - +64.3 ps / 0
   * - worst hold at FF before the tree
     - -2.0 ps
   * - utilization, cells and macros over the core
     - 54.8%
   * - cells (without taps)
     - 28,093
   * - SLVT share
     - 8.0%
   * - die
     - 178.1 x 175.0 um

The worst path is the ``out_tready`` input (850 ps budget) into the output FIFO's pointers, as in
the runs before. The run of the same scripts on the working tree of 18:45 read +98.3 ps on this path;
the RTL changed since then in the walker and the egress credit.

Not checked: the clock tree, routing, and every corner and mode but SS func.
