============================
Slice placement at full size
============================

We ran the slice flow (``make slice-place``, 8 threads) through detailed placement three times
on the day's RTL, and read timing from the project's own ``func.sdc`` at the
slow corner with scan flops, clock gates, 5% OCV and 35 ps of setup uncertainty, on placement
parasitics with ideal clocks (``flow/scripts/report_stage.tcl``). The runs used the RTL of 17:04,
18:10 and 18:45. Only the last one used the flow scripts in their present form.

First run
---------

Every failing endpoint started at one register bus in the control unit:

.. code-block:: text

   -119.2 ps   22 levels  u_control.op_flow[1]$_DFFE_PP_/QN -> u_banks.g_bank[5].u_bank.u_macro/addr_in[2]
   -116.7 ps   22 levels  u_control.op_flow[1]$_DFFE_PP_/QN -> u_banks.g_bank[5].u_bank.u_macro/we_in
    -32.9 ps   22 levels  u_control.op_flow[1]$_DFFE_PP_/QN -> u_banks.g_bank[6].u_bank.u_macro/ce_in

The path is an 8-bit flow compare (about 355 ps), the walker's start decision (250 ps), a
buffer tree to all eight banks (180 ps) and the bank address mux into ``addr_in`` (230 ps,
16 fF pins 60 to 90 um from the control logic). It arrives at 1,284 ps against 1,165 ps
required. This is a long path in the RTL, so no flow setting was changed for it: the path was
passed to the RTL's owner with its start, end, slack and depth.

Later runs
----------

The RTL of 18:10 no longer has that path. The worst setup path now runs from the ``out_tready``
port (850 ps budget) through five gates into ``u_egress.reserved``:

.. code-block:: text

   42.2 out_tready -> u_egress.reserved[1]$_SDFF_PN0_
   58.9 out_tready -> u_egress.reserved[2]$_SDFF_PN0_
   64.8 rst_n$_DFF_P_ -> out_tvalid

With the RTL of 18:45 the same port leads the list, with more margin:

.. code-block:: text

   98.3 out_tready -> u_egress.u_fifo.write_pointer[1]$_SDFFE_PN0P_
  105.1 out_tready -> u_egress.u_fifo.read_pointer[1]$_SDFFE_PN0P_
  108.2 out_tready -> u_egress.u_fifo.count[1]$_SDFF_PN0_

``out_tready`` is therefore not registered at the pin, and ``out_tvalid`` leaves through the
reset gate (NOR2) rather than straight from a flop. Both were passed to the RTL's owner,
because the interface contract has every slice input registered and every output from a flop.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - RTL of 17:04
     - RTL of 18:10
     - RTL of 18:45
   * - WNS at SS, func (ps)
     - -119.2
     - +42.2
     - +98.3
   * - TNS at SS, func (ps)
     - -2,909.9
     - 0
     - 0
   * - worst hold at FF, ideal clocks (ps)
     - -2.1
     - -1.9
     - -2.1
   * - utilization, cells and macros over the core
     - 55.2%
     - 55.3%
     - 54.8%
   * - cells (without taps)
     - 27,498
     - 27,986
     - 28,152
   * - SLVT share
     - 6.1%
     - 9.3%
     - 8.5%
   * - scan flops in 8 chains
     - 4,609
     - 4,715
     - 4,777 (598 or 597 a chain)
   * - die (um)
     - 178.1 x 172.8
     - 178.1 x 172.8
     - 178.1 x 175.0
   * - run time (min:s)
     - 20:10 from synthesis
     - 20:35 from synthesis
     - 17:05 from placement

The die width is set by the bank row, and its height by the area at 54%. Global placement took
444, 460 and 537 s of the three runs, most of it in its two timing-driven passes.
``scripts/check_floorplan.tcl`` passed on the last run's database, with no cell in a macro's
halo.

Not checked: the tree, routing and every corner and mode but SS func. Hold figures are before the
tree and mean little yet.
