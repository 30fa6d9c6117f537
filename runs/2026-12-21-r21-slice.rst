=============================
R21 slice: route and sign-off
=============================

We took the slice with the R21 fix from synthesis to GDS (RTL and bench of commit b538f24, flow of
commits de4fc8f and d444ba2, 8 threads) and ran sign-off on it with ``--record``. The machine was
shared with the top's runs, so the times are not those of an idle host.

Port hold before detailed routing. The last slice needed a hold ECO and a second detailed route
(run 2026-12-21-slice-eco). The global-route stage now reads the SDC again on its own parasitics and
buffers port paths below 18 ps (``flow/phb_slice/grt_port_hold.tcl``):

.. code-block:: text

   u_ingress.pin_data[55]$_DFF_P_/D hold 16.8 ps, setup 218.1 ps, 1 buffers
   11 port endpoints, 11 hold buffers at global route
   worst slack max -3.44
   worst slack min 7.84

Detailed routing ended clean after seven passes (14,876, 2,121, 1,539, 46, 5, 5, 0 violations) in about
2 h 10 min. The ECO check on the extracted database then found nothing to do:

.. code-block:: text

   0 clock gates listed for the ECO
   0 port endpoints listed for hold buffers
   Every clock gate enable meets setup and every port path hold; the routed database is kept.

Sign-off. The whole run took 81 minutes and ended in ``SIGNOFF FAIL phb_slice``: 24 checks passed, and
three failed by small amounts.

.. code-block:: text

   fail hold/func/FF: -0.001058 ns (at least 0), u_reception.slot_flow[28]$_DFFE_PP_/QN to
        u_banks.hold_data[74]$_DFF_P_/SI; 2 of 11452 endpoints miss, by 0.001306 ns in all
   fail slew/func/SS: 29 pins over; worst _50277_/Y 0.355 ns (at most 0.32)
   fail slew/func/TT: 78.329 ps (at most 60), u_banks.hold_data[34]$_DFF_P_/CLK; 2 of 5056 pins over

- The two hold misses are scan hookups, a register's QN straight to the next SI, with the capture clock
  28 ps later on the gated ``hold_clk`` branch.
- The 29 slew misses hang on seven ``AO21x1_ASAP7_75t_R`` drivers and two ``BUFx2_ASAP7_75t_L``.
- The clock slew is on one leaf of ``hold_clk``: ``clkbuf_4_12_0_u_banks.hold_clk`` (BUFx12f) drives
  eight sinks spread 95 um wide, and the farthest, 76 um away, sees 78 ps at TT. A Vt swap of that
  buffer can't shorten the wire. The tree needs smaller leaf clusters, which means another tree and
  route, so this miss stays open.

ECO by Vt swap. ``flow/phb_slice/eco_check.tcl`` now swaps a slew driver to a faster flavor and a
launch register that misses hold to a slower one, times each swap in its own session, and lists it.
``eco.tcl`` applies the list with ``swapMaster``, keeping placement and wires:

.. code-block:: text

   _50277_ AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L for slew      (7 such drivers)
   place6288 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for slew     (2 such buffers)
   0 pins over their slew limit after the swaps
   u_reception.slot_flow[28]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold, setup 493.2 ps
   worst hold after the swaps 1.7 ps
   worst setup after the swaps 21.3 ps

.. list-table::
   :header-rows: 1

   * - figure
     - pre-R21 slice (run 2026-12-21-slice-eco)
     - R21 slice, sign-off before the swaps
   * - sign-off
     - PASS, 27 checks
     - FAIL, 24 passed; slack, electrical, clocks
   * - setup, worst of every mode and corner
     - +27.9 ps (SS)
     - +21.3 ps (SS)
   * - hold, worst
     - +4.1 ps (FF)
     - -1.1 ps (FF, 2 scan endpoints)
   * - clock insertion / skew, SS
     - 270 ps / 65 ps
     - 277 ps / 81 ps
   * - die
     - 178.09 x 174.96 um
     - 178.09 x 177.12 um
   * - placed cells / utilization
     - 35,076 / 56.7%
     - 37,625 / 57.1%
   * - power at the virus load, SS (estimate)
     - 92.87 mW
     - 93.38 mW
   * - static IR drop, worst rail (estimate)
     - 0.87%
     - 0.87%
   * - router violations / DRC
     - 0 / pass
     - 0 / pass
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 17 of 20
   * - gate-level runs
     - 22 of 22
     - 24 of 24

The figures are in ``runs/signoff.csv``. IR and power rest on the given macro powers, and paths through
the SRAMs on their typical-only views, so they are estimates. The sign-off of the swapped database, with
``--only slack,electrical,clocks``, is in run 2026-12-21-r21-slice-eco.
