======================================
Slice clock leaves and the swapped R21
======================================

The R21 slice's sign-off left one open check, clock slew at TT: 78.3 ps against 60 on two registers
of the leaf ``clknet_4_12_0_u_banks.hold_clk``. We tried a wider branch cap in the tree builder
through a full route, measured why it failed, and wrote a second fix that is checked at the tree
stage only. The swapped R21 database then had its whole sign-off run.

Cause. The gated ``hold_clk`` tree has 128 registers spread over the slice, and the tree builder gives
its 16 leaves 8 registers each. Its branch cap (60% of a region's sinks by default) pushed two
registers 79 and 82 um away onto a leaf in the other half of the slice.

First attempt: branch cap of 80% (commit 26544ac, 8 threads). At the tree, every ``hold_clk``
register was within 35 um of its leaf buffer, with 4,614 hold buffers (was 4,647) and +3.8 ps setup
after repair (was +9.7). The slice routed clean in five passes (14,111, 2,066, 1,472, 11, 0
violations, 1 h 52 min beside the top's router) with 34 port-hold buffers at global route. The ECO
check then listed 3 Vt swaps and could not mend one hold path:

.. code-block:: text

   u_reception.write_data[124]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold, setup 677.7 ps
   worst hold after the swaps -0.5 ps

The capture register of that path sits on a leaf that the wider cap had filled with 22 registers.
Read with the TT libraries on the extracted database (our own STA, not a sign-off run), that leaf gave
14 registers between 52.7 and 69.7 ps of clock slew. The cap moved the fault to another leaf, so we
stopped the sign-off run of this database and went back to the default cap.

Estimate against route. Leaf slews estimated at the slow corner after the tree (placement
parasitics, clock wires on M5) against our TT reading of the routed leaf:

.. list-table::
   :header-rows: 1

   * - leaf
     - registers
     - furthest register
     - estimated, SS
     - routed, TT
   * - ``clknet_4_12_0`` (default cap)
     - 7
     - 83.0 um
     - 107.3 ps
     - 78.3 ps
   * - ``clknet_4_4_0`` (default cap)
     - 9
     - 48.4 um
     - 41.7 ps
     - 39.0 ps
   * - ``clknet_4_10_0`` (80% cap)
     - 22
     - 33.3 um
     - 56.8 ps
     - 69.7 ps
   * - ``clknet_4_15_0`` (80% cap)
     - 30
     - 22.6 um
     - 43.4 ps
     - 49.7 ps

Second fix (commit ddfcb3e), tree stage only. ``flow/phb_slice/post_cts.tcl`` runs ahead of the
shared tree repair. On a leaf estimated over 45 ps, each register further than 40 um from the leaf
buffer gets a copy of that buffer halfway along the wire. On the R21 placement:

.. code-block:: text

   u_banks.hold_data\[34\]$_DFF_P_: 82.0 um from clkbuf_4_12_0_u_banks.hold_clk, clkbuf_reach_07985 halfway
   u_banks.hold_data\[71\]$_DFF_P_: 79.0 um from clkbuf_4_12_0_u_banks.hold_clk, clkbuf_reach_17986 halfway
   [INFO RSZ-0032] Inserted 4647 hold buffers.
   worst slack max 9.74

Read again in a session of its own, the worst leaf estimate is now 42.2 ps (was 107.3). Two earlier
forms of the fix failed at this stage. A split leaf fed from another branch stretched that branch
(92 ps at the new buffer's input), and moving registers to the nearest other leaf left one register
74 um from its new buffer (51.3 ps). Within the tree stage's own session the slews of edited nets
read stale, so the script acts on the first estimate only. The fix has not been routed.

Whole sign-off of the swapped R21 database. The routed R21 slice with its 11 Vt swaps (flow of
commits d444ba2 and e55677e, views written again with the LEF of commit 91ce7b8) ran with
``--record`` on this session's bench (commit cd150ec), in 41 minutes:

.. code-block:: text

   SIGNOFF OPEN phb_slice (not signed off): 26 passed; open: clocks
   fail slew/func/TT: 78.329 ps (at most 60), u_banks.hold_data[34]$_DFF_P_/CLK; 2 of 5056 pins over
   mutants all: 29 of 30 caught (1 others proved equivalent); control: 19 of 20 caught

.. list-table::
   :header-rows: 1

   * - figure
     - R21 before the swaps
     - R21 swapped
   * - hold, worst (FF)
     - -1.06 ps
     - +1.66 ps
   * - setup, worst (SS)
     - +21.25 ps
     - +21.25 ps
   * - pins over the slew limit (SS)
     - 29
     - 0
   * - clock slew at TT
     - 78.3 ps
     - 78.3 ps (open)
   * - power (estimate: given macro powers)
     - 93.38 mW
     - 93.38 mW

``make scan-shift-slice`` on the swapped database's final netlist shifted all 8 chains of 632 flops
(1,337 samples each match). Also run on commit cd150ec: ``make sim-banks4`` (the bench with slices built at ``NUM_BANKS = 4``),
12 of 12 runs passed in 24 minutes on one thread.

Not done: the route and sign-off of the slice with the second fix, and with it the top's tree against
that slice.
