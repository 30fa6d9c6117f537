=====================================
Slice sign-off, first whole run
=====================================

We ran ``signoff run signoff/phb_slice.toml -j 8`` on the routed slice of runs/ 2026-12-21-slice-route
(flow of commit 3596624, RTL and bench of commit 3a24b33), every check, every mode (func, shift,
mbist) and corner (SS, TT, FF). It took 55 minutes.

.. code-block:: text

   PASS  lock placement size structure grid design lvs equiv crossings parasitics electrical corners
         bench power exceptions clocks constrained sdc routing coverage macros ir drc rtl
   FAIL  slack        45 of 54 items passed
         fail hold/func/FF: -0.013892 ns, in_tdata[14] to u_ingress.pin_data[14]$_DFF_P_/D;
              191 of 10913 endpoints miss, by 1.074 ns in all
   FAIL  gatesim      0 of 22 items passed
         ERROR cycle 1: in_tready 0010 while the slices are held in reset
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for phb_slice
   SIGNOFF FAIL phb_slice (not signed off): 24 passed; failed: mutants, gatesim, slack, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of every mode and corner
     - +27.0 ps
   * - hold slack, worst
     - -13.9 ps at FF (input ports); -3.9 ps at SS
   * - power at the virus load, SS
     - 92.85 mW (estimate: given macro powers)
   * - static IR drop, VDD / VSS
     - 0.56% / 0.87% (limit 1.0%; estimate)
   * - DRC, LVS
     - pass (the deck ran on 65 of 324 windows, as sign-off samples them)
   * - lines / branches covered (slice configuration)
     - pass
   * - mutants, all modules / control logic
     - 25 of 30 / pass

Causes of the misses:

- Hold. The port budgets take the register nearest the mean clock arrival as reference. The ingress
  pin registers sit about 26 ps later in the tree, and the port-to-register path is two buffers, so
  with 10 ps of uncertainty the hold check misses by a few ps at 191 ports. The flow's repair chose its
  reference register on estimated parasitics and read -0.3 ps. A scripted ECO of hold buffers on the
  routed slice follows.
- Gate-level runs. The bench checks the slice ports idle from ``quiet_from + 2``, and the initial
  ``quiet_from`` overflowed on the addition, so the check was live in cycles 1 and 2, before the reset
  had acted. On RTL the flops start at 0 and pass; from random starts they do not. With that mended,
  the egress monitor still took beats from random starts in cycle 2, before the reset had acted; it now
  waits for the first reset as the other checks do. ``--only gatesim`` then passed all 22 items (every
  run on the synthesized and the final netlist, from three random starts and from all ones, 691 s).
- Mutants. The survivor that matters is the verdict FIFO's stale mark of a non-head entry: the bench's
  case for design review R20 passes with that mark stuck at 0, so it needs a case in which the stale
  verdict waits behind another. The others change only BIST with fault-free models, an unused read
  bit, or the timing of a drop walk.
- Record. No run with ``--record`` has been made yet.

The IR maps of both rails are in doc/images (``make ir-maps IR_MAPS_LEVELS=phb_slice``). The worst
VDD point is at a flow-table macro's pins between the two register files, and the worst VSS point at
an SRAM clock buffer there (0.87%, 1.09% at 1.25 times the power).
