=======================================================
Top sign-off on the routed database
=======================================================

We ran ``signoff run signoff/lilypad_phb.toml --record`` on the top routed in run 2026-12-21-top-strip
(flow of commit 1ad5b3b, against the swapped R21 slice, whose views and GDS the configuration names).
The configuration and scripts were those of commit afd8f38, 6 cores, beside the slice's route. The
verdict was SIGNOFF FAIL: 22 checks pass, five fail and two are open.

First attempt. The netlist checks stopped at once, because the tree stage had named each trunk
buffer's output net after the buffer, and a Verilog module holds both in one name space:

.. code-block:: text

   ERROR: Cannot add cell `\clk_branch_north' because a signal with the same name was already
   created at .../layout/final.v:36888.7-36888.23!

The tree stage now names those nets ``<buffer>_out`` (commit afd8f38). On this database the eleven
nets were renamed by ``flow/lilypad_phb/unshare_net_names.tcl`` on ``5_route.odb``, and the finish
and GDS stages were run again from it. Nothing else changed, so the layout is that of the earlier run.

Result of the second attempt:

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, size, design, placement, grid, equiv, rtl, lvs, macros, power, coverage, bench, gatesim,
       mutants, parasitics, corners, routing, clocks, exceptions, constrained, sdc, drc
     - pass (DRC on the merged GDS ended 143 minutes into the run; LVS traced to the slices' pins)
   * - structure
     - fail: ``vd_data[31:26]``, the verdict word's reserved bits, were not listed as unread inputs
   * - crossings
     - fail: the register bridge's 86 crossings were not listed
   * - slack
     - fail: -16.4 ps output setup to ``scan_out[24]``; -0.24 ps hold at one scan input at FF; 47
       shift-mode hold misses of -293 ps on the bridge's crossings and of -31 ps on three ``scan_out``
   * - electrical
     - fail: 24 pins over the 0.32 ns slew limit, worst 0.620 ns
   * - ir
     - fail: VDD 11.47%, VSS 7.45% against 1.4
   * - levels, goals
     - open: the slice is SIGNOFF OPEN, and the old power virus gave 97.48 / 97.38 Gb/s

Fixes after the run, checked by partial runs with their own output folders:

- The reserved bits are allowed as unread inputs, and the crossings are listed (commit 66cd040):
  toggle synchronisers, the two reset schemes, the held access and answer words as qualified data,
  and ``access_wdata`` to ``scan_out`` as other. ``--only crossings,structure`` then passed both.
- In shift, every scan flop takes its scan input, so the D pins behind the bridge's crossings and
  rst_reg_n's clk_core synchronizer have no hold check there (commit 1d1ee67). ``--only
  slack,electrical,exceptions,sdc,constrained`` then showed those 47 misses gone. What remains is in
  signoff/pending: the slews, the two small functional misses and ``scan_out[1..3]`` hold in shift,
  whose chains end on clk_reg flops of the bridge.

.. code-block:: text

   fail output_setup/func/SS: -0.016379 ns, u_slice2/scan_out[4] to scan_out[24]; 2 of 701 endpoints
   fail hold/func/FF: -0.00024 ns, u_verdict.dispatch_tag[19]/QN to u_registers.cells_held[10]/SI
   fail output_hold/shift/SS: -0.030819 ns, u_bridge.access_wdata[4]/QN to scan_out[3]; 3 of 701

IR drop. The solver draws a hardened block's current at the middle of each of its pin rectangles. The
slice's supply pins are 32 M6 straps a rail, 174 um long, so each slice's 93.4 mW enters at one line
down its centre, and the worst nodes are the four slice centres. ``make ir-top`` repeats the solve with
the straps cut at the top's M7 strap pitch in memory. That takes the slices from 67 to 9 mV on VDD,
but the check still fails. Its worst points are a directory SRAM in the spine, which sign-off's own map
also shows at about 18 mV, and slice 1 on VSS. The spine's grid needs more metal.

.. list-table::
   :header-rows: 1

   * - rail
     - sign-off
     - ``make ir-top``, straps cut
     - limit
   * - VDD
     - 72.3 mV, 11.47%, u_slice3 centre
     - 17.0 mV, 2.70%, directory bank 1
     - 1.4%
   * - VSS
     - 46.9 mV, 7.45%, u_slice0 centre
     - 18.0 mV, 2.85%, u_slice1
     - 1.4%

The maps are in doc/images/lilypad_phb_ir_vdd.png and lilypad_phb_ir_vss.png (``make ir-maps
IR_MAPS_LEVELS=lilypad_phb`` on this run's results). Figures rest on the given SRAM powers and are
estimates.

Own checks on the same databases (top of this run, slice of run 2026-12-21-slice-tree):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - pass: 36 chains, 4 top chains of 1,350 and 1,351 flops with 3 lockup latches, 32 slice chains
   * - ``make four-state``
     - pass: no control output unknown after reset
   * - ``make scan-port-proof``
     - pass at both levels (34 cut points at the top), after the proof read the SRAMs' Liberty views as
       black boxes (commit 8b7ff8c)
   * - ``make clock-tree``
     - pass: 436.4 to 560.3 ps from the clk_core pin at SS (limit 595), slice skew 3.1 ps
   * - ``make vt-share``
     - pass: SLVT 6.4% in the slice, 5.9% at the top
   * - ``make outline``
     - top pass (1.500:1, channels 11.988 um, no signal above M7, after commit ab829ad); slice
       utilization 57.1% fails as before
   * - ``make flat-timing``
     - fail: setup -108.7 ps at SS in func and mbist (272 endpoints), shift hold -57.3 ps, FF hold
       -0.2 ps

Flat timing found what the slice's views hide. The top's ``u_mbist.bist_mode`` register reaches the
SRAM write data in every slice through five hold buffers at the slice's input, and misses setup by
108.7 ps. The slice's views are written with ``bist_mode`` held constant, so its pin has no timing arc
and sign-off at the top cannot see the path. Either the views must keep that arc and the path be
registered inside the slice, or the path needs a multicycle with a proof that BIST reaches no SRAM
for two cycles after ``bist_mode`` changes.

Top ECO. A scripted ECO stage (slew, setup and hold repair, and delay buffers on the three
``scan_out`` ports) was tried on this database. Its check session listed the same three ports as
sign-off (-29.9, -20.3 and -14.9 ps). Repair added 46 slew buffers and 69 hold buffers, and 233 nets
lost their wires for the router. But the detailed router treated the whole top as new, with 21,670 violations at 10% of its
first pass, so we stopped it. Its memory, next to the slice's router, also cost the slice's route
(run 2026-12-22-slice-tree-route). The stage stays out of the flow, on branch top-eco (commit d70383a),
until the router keeps the untouched wires.

The hand-off set (GDS, abstract LEF, netlist, SPEF and the three SDC files) was written from this
database by the top flow's ``handoff`` target, with make told not to rebuild the final database
(``-o``), since the tree stage's changed script would otherwise start the top again from the tree.

Not run: the whole sign-off run again after the configuration fixes (only the partial runs above);
the top against the slice rerouted with the tree fix.
