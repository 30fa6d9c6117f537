===================================
Top: scan lockups and the clock tree
===================================

We took the top through placement and its clock tree on the top RTL of commit 3a24b33, first against
views of the placed slice and then against views written from the final slice run's tree database
(``build/flow/phb_slice/cts_views``, placement parasitics, one corner a session), with 6 threads. No
top run reached detailed routing in this session.

Scan. The top's chain 3 changed clock 11 times (the register bridge's 85 ``clk_reg`` flops spread
through it). ``flow/lilypad_phb/scan_lockup.tcl`` now orders each chain as its ``clk_core`` group and
then its ``clk_reg`` group, with one ``DLLx1`` lockup latch at the change, and ends each chain on its
southernmost flop. The latch's output net first had the latch's own name, which no Verilog reader
accepts; it is now ``scan_lockup_N_q``.

Clock tree. The slice clock pins are taken off the stock tree, and ``post_cts.tcl`` builds the trunk
from the north pin down the channel to a hub at the spine centre and out to a buffer beside each slice
clock pin, then balances the top's registers to the slice pins plus the middle of the slice view's
clock tree paths. Six registers had settled in the north channel on a 143 um leaf, 90 ps after the
rest; soft blockages over both channels moved them into the spine.

.. list-table:: Final attempt, tree-database views (SS with the sign-off SDC, placement parasitics)
   :header-rows: 1

   * - figure
     - value
   * - placement, ideal clocks: WNS / TNS / hold
     - -101.8 ps / -230.7 ps / -26.8 ps (35,443 cells, 64.0%, SLVT 5.6%)
   * - tree: WNS / TNS at SS, hold at SS / FF
     - -68.1 ps / -243.7 ps, +7.8 ps / -3.0 ps (1,406 hold buffers at a 5 ps margin)
   * - clk_core pin to the four slice pins
     - 254.8 to 255.3 ps (budget 265 ps)
   * - the top's own registers
     - 514.7 to 573.2 ps, mean 547.0 ps
   * - slice registers through the routed slice's view
     - up to 554 ps (595 ps allowed)
   * - global routing
     - no overflow on any layer, 8.6% of the resources, 9.9 minutes

What fails: the upper slices' scan pass-throughs, now timed at speed since the multicycle on the scan
ports was removed (``u_slice1/scan_in[7..4]`` -68 to -7 ps, ``scan_out[10]`` -37 ps, ``scan_out[18]``
-23 ps), because about 400 um of top wire lies between the south scan pins and those slices; and the
``vd_valid`` paths by up to 3.6 ps. The top was balanced to the tree-database views, whose slice
insertion is about 26 ps above the routed slice's. Not run: detailed routing, fill, GDS, sign-off, and
shift or mbist timing on the built tree.
