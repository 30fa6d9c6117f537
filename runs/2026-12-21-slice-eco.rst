===================================
Slice hold ECO and sign-off pass
===================================

The slice's first whole sign-off run (runs/ 2026-12-21-slice-signoff) missed hold by up to 13.9 ps at
191 input ports, because the port budgets count from the register nearest the mean clock arrival and the
flow had chosen that register on estimated parasitics. We added hold buffers to the slice's ECO stage
(``make slice-eco``, flow of commit aeec786, RTL and bench of commit 99607f4) and ran sign-off again with
``--record``.

ECO. ``flow/phb_slice/eco_check.tcl`` extracts the routed slice, reads the parasitics into each corner on
its own, reads the SDC again on the extracted tree, and lists every endpoint of a port path with less than
12 ps of hold at either corner. It read -13.5 ps where sign-off had read -13.9 ps:

.. code-block:: text

   u_ingress.pin_data[14]$_DFF_P_/D hold -13.5 ps, setup 298.0 ps, 3 buffers
   248 port endpoints listed for hold buffers
   0 clock gates and 248 port endpoints edited, 511 hold buffers

``flow/phb_slice/eco.tcl`` put 511 ``BUFx2_ASAP7_75t_R`` ahead of those endpoints and legalized them with
the other cells locked. Routing only the new buffers' nets failed three times: the router stopped 21
minutes into its first pass on a pin of an untouched scan-enable net (``DRT-1231``, no access point), and
a retry without that net's wires stopped again on two other untouched pins with 1,070 violations after its
second pass. The stage now removes every signal wire and routes again on the global-route guides: 12,432
violations after the first pass, 0 after the fifth, 92 minutes at 8 threads, no antenna violation.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO (3596624)
     - after the ECO (aeec786)
   * - sign-off
     - FAIL: 24 passed
     - PASS: 27 passed
   * - setup slack, worst of every mode and corner
     - +27.0 ps
     - +27.9 ps (SS)
   * - hold slack, worst
     - -13.9 ps (FF, 191 ports)
     - +4.1 ps (FF); +7.0 ps TT, +9.4 ps SS
   * - cells
     - 34,565
     - 35,076
   * - clock insertion / skew, SS
     - 270 ps / 64 ps
     - 270 ps / 65 ps
   * - power at the virus load, SS
     - 92.85 mW (estimate)
     - 92.87 mW (estimate)
   * - static IR drop, VDD / VSS
     - 0.56% / 0.87% (estimate)
     - 0.56% / 0.87% (estimate)
   * - mutants, all modules / control logic
     - 25 of 30 / pass
     - 27 of 30 / 18 of 20
   * - gate-level runs
     - 0 of 22 (bench fault)
     - 22 of 22

The whole run took about 50 minutes. Its figures are in ``runs/signoff.csv``. IR and power figures rest
on the given macro powers, and paths through the SRAMs on their typical-only views, so they are estimates.
The flow's own final report reads +7.0 ps of setup. Not checked here: the slice inside the top, whose
routing and sign-off are still open.
