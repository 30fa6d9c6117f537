===============================
Slice placement for CI landings
===============================

CI must take the slice through global placement on every landing, with the flow's own checks,
in a few minutes of a 20-minute budget. The slice's full global placement took 444 s on its own
in the first full-size run:

.. code-block:: text

   Took 444 seconds: global_placement -density 0.62 -pad_left 0 -pad_right 0 -routability_driven
     -timing_driven -force_center_initial_place -min_phi_coef 0.95 -max_phi_coef 1.05
   3_3_place_gp                     509           1191 6566e19e16d86deb430f

Most of it is the two timing-driven passes, each with a full ``repair_design``, and the
routability passes. Neither changes the netlist that the checks judge (constraints, supply,
macros, pins and scan chains), only where cells sit.

We gave CI its own placement (``make -f flow/phb_slice.mk ci_place``, variant ``ci``), which
starts from the same synthesis and floorplan, runs the same scan stitching and constraint check,
and places without the timing- and routability-driven passes and the metrics reports. The
content keys of synthesis and floorplan are shared, so a landing that changes no slice RTL,
constraint or floorplan script reuses both.

.. list-table::
   :header-rows: 1

   * - step
     - full flow (s)
     - CI (s)
   * - synthesis
     - 150
     - 150
   * - floorplan, macros, taps, grid and its checks
     - 190
     - 190
   * - global placement without pins, scan stitching, constraint check
     - 94
     - 91
   * - pin placement
     - 22
     - 24
   * - global placement
     - 509
     - 107
   * - whole, from a clean build folder
     - 
     - 523

The whole CI part took 8 min 43 s from a clean build folder. With nothing to rebuild, the
floorplan check takes 4 s, its broken case another 4 s, and the constraint check's broken
case 15 s. ``signoff run --early`` on the CI database passed (lock,
placement, exceptions, constrained, sdc) in 79 s.

Not done: merging the stages into one OpenROAD session, which would save about 20 s of
library reading per stage.
