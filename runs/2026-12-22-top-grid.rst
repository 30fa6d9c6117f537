=======================================================
Top rebuilt with the filled M8 and M9 grid
=======================================================

We rebuilt the top from synthesis against the slice of run 2026-12-22-bist-select, on a new machine,
with three changes from the last sign-off run: chains that cross to ``clk_reg`` end on their
``clk_core`` unit nearest the pins through a second lockup latch (commit b5ed7bf), drivers within 10% of
the slew limit after global routing get the next drive strength in place (same commit), and a new
grid on M8 and M9 (commit aa68a58).

Placement. The chains came out as planned, with six lockup latches:

.. code-block:: text

   [INFO FLW-0954] scan chain 1: 1351 flops, clocks clk_core then clk_reg then clk_core
   [INFO FLW-0955] 6 lockup latches
   3_place: wns -47.7 ps, hold -4.2 ps, utilization 64.8%, 36,274 cells, SLVT 9.6%

Grid. The top's own drop was studied on the placed top with ``make ir-top``'s solve, the slices drawing
their 95.59 mW along their straps, the directory SRAMs at 3 mW and the rest of the top's 405 mW spread
by area over its cells. These stand-in powers make every figure below an estimate. The drop sat
between the bumps and M8: at 1.6 um on a 21.6 um pitch, M8 was too thin to carry the current sideways
from the bump columns, up to 50 um.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
   * - M8 1.6 um at 21.6 um, M9 3 x 1.6 um (as built)
     - 1.71%, directory bank 1
     - 2.92%, centre of u_slice1
   * - M8 2.0 um at 6.0 um, M9 unchanged
     - 0.92%
     - 0.90%
   * - M8 2.0 um at 6.0 um, M9 3 x 2.0 um (taken)
     - 0.90%, directory bank 1
     - 0.83%, u_slice1
   * - as taken, spine cell power doubled
     - 1.07%
     - 0.83%
   * - as taken, slice pins left whole (as sign-off's solver reads them)
     - 4.92%, u_slice0
     - 3.02%, u_slice0

The VSS baseline matches the routed top's 2.85%. The VDD baseline reads 1.71% against 2.70% there,
since the stand-in spreads the spine's power evenly. M8 and M9 carry no signal, so the grid costs no
routing track. Its M8 straps stand at the layer's 2 um maximum width, which no DRC run has seen yet.
The bump points are unchanged.

Global route. With M2 and M3 given less capacity (0.5 and 0.4), global routing ended with 258
overflows, 229 of them on M7, so that setting was taken out again (commit 2918680). At the platform's
capacities it ended without overflow in 11 minutes. The slew sizing took 294 and then 108 drivers up,
but the timer still lists slice inputs such as ``u_slice1/in_tdata[104]`` at up to 815 ps on
global-route parasitics, far above the 620 ps that sign-off read on the last routed top, so those
estimates are not trusted yet:

.. code-block:: text

   [INFO FLW-0960] slew round 1: 294 drivers sized up
   [INFO FLW-0960] slew round 2: 108 drivers sized up
   worst slack max 10.01
   worst slack min 5.02
   Total         12900933       1050537            8.14%             0 /  0 /  0

Detailed route, at 14 threads. The first passes left 16,322, 2,891 and 2,442 violations (the last
route had 17,719, 3,766 and 3,194), in about 50 minutes.

Routed top. The router reached 0 violations after its passes in 56 minutes at 14 threads (peak 27
GB), and the finish, GDS and hand-off stages followed (commit 2918680 in a worktree). Checks on it
before the landing:

- ``signoff run signoff/lilypad_phb.toml --only lock,power,ir,slack,electrical,clocks,routing``:
  lock, power, routing and clocks pass. Slack fails on a new setup miss inside the top and a hold
  miss of 0.3 ps, and the five pending rows of ``scan_out`` setup and shift hold no longer fail, so
  they were removed. Electrical and IR had not ended when we stopped.

  .. code-block:: text

     fail setup/func/SS: -0.017664 ns, u_registers.op_addr[8]$_DFFE_PP_/QN to u_counters.gen_counter[24].high_count[23]$_DFF_P_/D; 42 of 12018 endpoints miss
     fail hold/func/FF: -0.000306 ns, u_verdict.dispatch_tag[14]$_DFF_P_/QN to u_verdict.dispatch_valid[1]$_SDFF_PN0_/SI; 1 of 12009 endpoints miss

- ``make flat-timing``: the ``bist_mode`` path is gone (the slices' ``bist_mode`` pin has 484.8 ps of
  setup slack at SS). Shift passes both corners (hold +2.3 ps at FF, was -57.3). It fails on the same
  top-internal setup miss (-17.7 ps at SS in func and mbist) and the 0.3 ps FF hold. Its func summary
  files were not written, though the logs give the verdict.
- ``make clock-tree``: passes, 473.5 to 576.0 ps at SS from the clk_core pin, slice means 8.1 ps apart.
- ``make scan-shift``: 36 chains pass on the final netlists, 6 lockup latches in the top's chains.
