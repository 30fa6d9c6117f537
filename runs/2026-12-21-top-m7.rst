=====================================
Top: global routing across the slices
=====================================

The top's last global route (run 2026-12-21-top-route) missed setup by 178 ps on ``scan_out[26]``,
whose wire went round ``u_slice2`` instead of crossing it on M7. We looked at that again on the R21
slice, with the top placed against the placed slice's abstract (flow of commit b341d81 with the changes
below in the working tree, 6 threads), and found that global routing never uses M7 over a slice.

Diagnosis. In a trial built to global route, 43 two-pin nets of 50 um or more had guides over 1.5
times their pins' bounding box, nearly all of them scan ports across a slice. The guides of
``scan_in[6]`` (port on the north edge at x = 115 um, load in the spine below ``u_slice0``):

.. code-block:: text

   M7 115.1 557.5 115.7 558.6     the port
   M6 115.1 557.5 179.6 558.0     east along the die edge
   M3 180.1 380.8 180.7 556.9     down the channel
   M2 115.1 375.6 146.5 376.2     back west along the spine

M7 carried 0.9% of its resources, so this is not congestion. We routed only ``scan_in[6]`` and
``scan_in[30]`` on the tree's database, with the same settings, and changed one thing at a time:

.. list-table::
   :header-rows: 1

   * - change
     - route of ``scan_in[6]``
   * - none
     - round the slice, 21 extra rounds to clear overflow
   * - M7 layer adjustment 0 (was 0.25)
     - round the slice
   * - no power grid wires at all
     - round the slice
   * - slice abstract without its implant obstructions
     - round the slice
   * - slice abstract without its M6 obstruction
     - straight down on M7, no extra round
   * - signal layers M2 to M8, M8 adjustment 1.0
     - straight down on M7, no extra round

So global routing gives no room on the layer just above a macro's top obstruction when that layer is its
top routing layer. The slice's abstract blocks M1 to M6, and M7 is the top's last signal layer.

Fix. ``flow/lilypad_phb/pre_global_route.tcl`` sets the signal layers to M2-M8 with an adjustment of
1.0 on M8, so M8 gets no wire, and ``post_global_route.tcl`` sets them back to M2-M7 before the database
is written for detailed routing. The trial's global route then put 27,369 units of demand on M7, against
12,688 before, with no overflow on any layer and nothing on M8. The scan ports stay on the edge
straight across their slice. A channel-mouth placement of them was tried and dropped: from the south
edge, the upper slices' ports are 500 um from their pins.

Two more faults surfaced on the way:

- The placed slice's abstract read the slice's SDC with the mode pins free, so its scan inputs kept
  800 MHz setup arcs that the routed views don't have, and the trial's tree repair chased them (-92 ps
  at ``u_slice0/scan_in[4]``). ``slice_abstract.tcl`` now reads the SDC with its case analysis, as
  ``views.tcl`` does.
- The bloated obstructions of ``write_abstract_lef`` follow the wires' extent: 0.192 to 177.912 by 0
  to 174.983 um on the placed slice, 0.085 to 177.923 by 0 to 175.595 on the routed one. Both views now
  block the whole macro on every occupied layer (``flow/scripts/block_lef.tcl``), so the LEF that the top
  is floorplanned with equals the routed slice's, which the tree stage checks with ``cmp``. That took
  away the free strip along each slice's outer edge, and the next global route overflowed (run
  2026-12-21-top-r21).

Not settled here. The trial's timing reads the slice's tree-database views, whose arcs carry the slice's
insertion differently from the routed views (``in_tlast`` setup 322 ps against 45 ps), so its slack
(-335 ps at global route, at ``u_slice1/in_tdata[119]``) says nothing about the real top. That run was
stopped after global routing.
