==============================
Top placement with four slices
==============================

We took ``lilypad_phb`` through detailed placement at full size, with the four slices as hard
macros, the four directory SRAMs in the spine and the top's own four scan chains stitched. Every run
used four threads, and all but the first were ``make -f flow/lilypad_phb.mk place`` (with
``SLICE_ABSTRACT`` naming the placeholder's folder where it was used). Timing is the slow corner in the
functional mode, read from ``constraints/lilypad_phb/func.sdc`` with OCV, uncertainty and ideal
clocks on placement parasitics.

Four sets of slice views were used in turn, none of them from a routed slice:

- a placeholder LEF and Liberty written by a script under ``build/`` (never committed). Its
  outline was 178 x 172 um with the slice's pin order, and its arcs were the partition budgets
  themselves (clock to output 1250 ps less the slice's output budget, setup 1250 ps less its
  input budget);
- the views that ``make -f flow/lilypad_phb.mk abstract`` wrote from the slice's placed database
  of 17:26 (178.092 x 172.8 um), first as written;
- the same views once the clock tree path of the unbuffered clock net was left out, and last
  the views from the slice's placed database of 19:44 (178.092 x 174.96 um).

Slack on the slice pins in the last three runs rests on a pre-tree slice model, so those figures
are estimates.

Routability-driven placement
----------------------------

The first run, on a stand-in top RTL under ``build/`` before the top RTL synthesized, spent 18
minutes in global placement. The routability loop never brought the overflow down:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 160336 (25.11%)      (round 1)
   [INFO GPL-0042] Number of overflowed tiles: 160390 (25.11%)      (round 10)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   Took 1056 seconds: global_placement -density 0.55 ... -routability_driven -timing_driven ...

The overflow sits where the slices' buses cross the spine, and the spine's cells are a few
percent of its area, so moving them cannot relieve it. ``GPL_ROUTABILITY_DRIVEN`` is now 0.
Global placement of the full top then took 401 s. Congestion will be judged at global routing.

Constraints that check_setup refused
------------------------------------

The constraint check in the floorplan hook stopped twice:

.. code-block:: text

   func: Warning: There are 2 unconstrained endpoints.
     u_core_reset.stage1$_DFF_P_/D
   func: Warning: There are 32 unconstrained endpoints.
     u_slice0/scan_in[0]

The reset pins had only a ``set_max_delay``, which bounds the path but leaves the synchronizer's
first stage without a clocked arrival. They now also have the 625 ps input delay. The scan data
ports had a false path in the functional and BIST modes, because a pass-through from a top pin
to a slice pin cannot fit both budgets (625 + 625 + 35 ps in a 1250 ps cycle). A false path left
the slices' ``scan_in`` pins unconstrained, so these paths now get a second cycle instead. The
check then passed in all three modes.

Slice views from the placed database
------------------------------------

With the slice's first views the top failed by 1.6 ns on every slice input:

.. code-block:: text

   1215.0 ^ u_slice0/clk_core (phb_slice)
   -1723.6 -508.6   macro clock tree delay
   -330.9 -839.5   library setup time
   -1577.5   slack (VIOLATED)

``write_timing_model`` had put the delay of the slice's unbuffered clock net, driven through
the SDC's ``BUFx4`` driving cell into 1,334 fF, into the view as a clock tree path (1,724 ps
minimum, 2,961 ps maximum). ``flow/lilypad_phb/slice_abstract.tcl`` now reads the slice's SDC
without its driving cells and, for a database from before the tree, drops the clock tree path,
so the slice's clock is ideal like the top's.

Results
-------

.. list-table::
   :header-rows: 1

   * - slice views
     - WNS (ps)
     - TNS (ps)
     - hold, fast (ps)
     - failing endpoints
     - cells
     - utilization
   * - placeholder from the budgets
     - -45.3
     - -4,416
     - 2.1
     - 233
     - 35,543
     - 63.0%
   * - placed slice, as written
     - -1,577.5
     - -977,091
     - -1,669.5
     - 
     - 35,677
     - 63.1%
   * - placed slice, ideal clock
     - -0.6
     - -0.6
     - 10.7
     - 1
     - 34,897
     - 63.0%
   * - placed slice of 19:44, outline at 1.5:1
     - -21.7
     - -1,984
     - 10.6
     - 547
     - 34,928
     - 64.0%
   * - the same, straps where the floorplan expects them
     - +3.9
     - 0
     - 11.7
     - 0
     - 34,898
     - 64.0%

With a spine of a fixed 214 um, the slice of 19:44 (2.2 um taller) made the top 372.50 x
564.46 um, or 1.515:1. The outline now takes its height from the 1.5:1 aspect and the spine
from what is left: 372.50 x 558.63 um, a spine of 208.17 um and a channel of 11.988 um. The
lanes of one edge need 197 um of spine. SLVT was 6.0% of the cells.

pdngen's ``-offset`` places a strap's centre line, where the floorplan and the grid script had
taken it for the strap's west edge. The north and south pins kept clear of the M7 straps only
by their 0.25 um margin, and the M9 columns stood 0.8 um west of the bump pitch with VSS first.
Both scripts now take the offset as the centre, and the M9 stripes start with VDD, so the
columns are VDD at 25 um, VSS at 75 um and so on. No M7 pin overlaps a strap (195 pins
checked). The rerun met timing: the same near-critical paths moved by about 25 ps between the
two placements. Stage times of the last run were: slice views 1.0 min, synthesis 3.4 min (from
the run before, unchanged), floorplan 10.2 min (6.6 of them in the supply check), placement
21.4 min (3.6 in the scan stitch with its own global placement, 6.9 in global placement).

With the budgets as the slice's arcs, 232 of the 233 failures were pass-through ports: the
egress of the two west slices to the east edge (``u_slice0`` and ``u_slice2`` to ``out_*``,
worst -45.3 ps) and ``in_tready`` of the two east slices to the west edge (-27.7 ps). Both cross
the spine, about 200 um, in the 255 ps that the partition budgets leave to the top
(1250 - 400 - 560 - 35 ps). A trial ``repair_timing`` on that database reached -26.3 ps and no
further. With the placed slice, the failures are inside the top. With the slice of 17:26 the
only one was ``vd_valid`` to ``u_verdict.in_flight[0]``, 7 logic levels, -0.6 ps. With the
slice of 19:44 that path had 20.3 ps, and all 547 failures were the register file's address
decode into the event counters: ``u_registers.op_addr[11]`` to
``u_counters.gen_counter[21].high_count[18]``, 23 logic levels with placement buffers,
-21.7 ps. The address decode fans out to 94 loads and then feeds the counter's carry chain in
the same cycle. In the last run the worst path is ``vd_valid`` to ``u_verdict.in_flight[0]``
again, at +3.9 ps.

Not yet checked
---------------

Clock tree, routing, hold after the tree, the shift and BIST modes at placement, and
``signoff run --early`` on this database were not run. Congestion was not measured, since no
global route was run.
