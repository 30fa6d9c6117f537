=======================================================
Slice routed with the far-register buffers
=======================================================

We ran the slice from its tree stage on, with the R21 placement, flow of commit ddfcb3e (the tree
stage buffers registers far from their leaf buffer), 8 threads, in a folder of its own beside the top's
sign-off run. The aim was to close the last open check of the slice's sign-off, clock slew at TT.

Tree. As in run 2026-12-21-slice-tree, two registers of one ``hold_clk`` leaf got a buffer halfway,
and the repair gave the same figures:

.. code-block:: text

   u_banks.hold_data\[34\]$_DFF_P_: 82.0 um from clkbuf_4_12_0_u_banks.hold_clk, clkbuf_reach_07985 halfway
   u_banks.hold_data\[71\]$_DFF_P_: 79.0 um from clkbuf_4_12_0_u_banks.hold_clk, clkbuf_reach_17986 halfway
   [INFO RSZ-0032] Inserted 4647 hold buffers.
   worst slack max 9.74
   worst slack min 10.00

Global route. No overflow after the extra rounds, 516,306 um of wire, setup -4.8 ps and hold +7.5 ps
on its parasitics, with 20 port hold buffers.

Detailed route, first attempt. The router was at its fourth pass (1,625 violations, 75 minutes in)
when the kernel stopped it for memory:

.. code-block:: text

   Out of memory: Killed process 30622 (openroad.bin) total-vm:19452540kB, anon-rss:18870948kB

The top's ECO session (15 GB) had been started beside it and beside the top's sign-off run (7 GB),
which together passed the machine's 47 GB. We now keep the router alone with at most one sign-off
run beside it.

Detailed route, second attempt, from the same global route: 0 violations after seven passes
(14,591, 2,141, 1,625, 40, 8, 8, 0) in 87 minutes, peak 19.8 GB.

ECO and views. The ECO check listed no clock gate and no port hold endpoint, and five Vt swaps for
slew (four AO21 drivers and one register). After them it read no slew miss, hold +3.4 ps and setup
+18.5 ps on the extracted parasitics. The routing stood, and the finish, GDS and view stages followed.
The new LEF equals the one the top was built against (``cmp``). The slow view's clock tree paths moved
from 212.9 to 322.2 ps to 210.2 to 318.8 ps.

Sign-off. The first whole run (``signoff run signoff/phb_slice.toml --record``, commit 32543f6, on the
new power virus) passed 26 checks and failed only ``clocks``, on the three pending rows of clock slew
that nothing failed under any more:

.. code-block:: text

   pass slew/func/TT: 40.384 ps (at most 60), u_banks.hold_data[88]$_DFF_P_/CLK; 0 of 5056 pins over
   fail pending/slew/func/TT: nothing fails under the pending row phb_slice:clocks:slew/func/TT: remove the row
   SIGNOFF FAIL phb_slice (not signed off): 26 passed; failed: clocks

We removed the rows and ran the whole sign-off again (commit 1e01e33):

.. code-block:: text

   PASS  clocks       15 of 15 items passed, 360 s
   SIGNOFF PASS phb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal the first run's:

.. list-table::
   :header-rows: 1

   * - figure
     - run 2026-12-21-slice-tree (R21, 11 swaps)
     - this run
   * - worst clock slew at TT
     - 78.3 ps (2 registers over 60)
     - 40.4 ps
   * - setup, worst mode and corner
     - +21.3 ps
     - +17.6 ps (SS)
   * - hold, worst mode and corner
     - +1.7 ps
     - +3.4 ps (FF)
   * - clock latency, skew
     - 277 ps, 81 ps
     - 276 ps, 84 ps
   * - power, power virus
     - 93.38 mW (earlier virus)
     - 95.59 mW (estimate: given macro powers)
   * - static IR drop, VDD / VSS
     - 0.56% / 0.87% (earlier virus)
     - 0.56% / 0.87% (estimate)
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20, one equivalent each
   * - coverage, lines / branches
     - 99.77% / 99.74%
     - 99.77% / 99.74%

``make scan-shift-slice`` shifts all 8 chains of 632 flops on the new final netlist, and ``make vt-share``
gives 6.5% SLVT. Utilization stays
57.1% against the outline's 54 +/- 2 (open, in signoff/pending).

Not run: the top against this slice. Its LEF is unchanged, but the top's tree was balanced on the
earlier views and its GDS holds the earlier slice, so the top's next run starts from the tree.
