=======================================================
Slice with the registered collar select
=======================================================

Flat timing of the last routed hierarchy (run 2026-12-22-top-signoff) found ``bist_mode``, from the
top's BIST controller, 108.7 ps late at SS into the write-data muxes of every slice SRAM. The slice's
views held the pin constant, so the top's own sign-off never saw the path. We changed the RTL (commit
07f148a): each slice collar registers ``bist_mode`` into its mux select, and the directory's collars
keep the unregistered select. The slice's views now keep the checks on ``bist_mode``. We rebuilt the
slice from synthesis on a new machine, with the flow of commit 6b3b5a3 at 8 threads.

Synthesis merged the 11 equal select registers into one, so the slice has 5,057 scan flops (one more
than before) in chains of 633 and 632. Placement, tree and global route came out as before:

.. code-block:: text

   [INFO RSZ-0032] Inserted 4877 hold buffers.
   worst slack max 14.12
   worst slack min 10.01
   17 port endpoints, 17 hold buffers at global route

Detailed route reached 0 violations after seven passes (13,026, 1,891, 1,343, 21, 2, 2, 0) in 35
minutes, peak 18.8 GB. The ECO check then listed two SLVT ``INVx1`` drivers of bank write data
(``u_banks.write_data[8]`` and ``[101]``) with five pins over the 320 ps slew limit, up to 342 ps,
which no Vt swap could mend. Sign-off failed on the same five pins. The ECO stage now gives such a
driver the next drive strength (commit 2585ac1), legalizes it with the other ECO cells and routes
the block again. Both became ``INVx2``, and the router again reached 0 violations (13,034, 1,897, ...,
27, 3, 3, 0).

Sign-off (``signoff run signoff/phb_slice.toml --record``, commit 6b3b5a3) passed every check. It ran
in a worktree outside the checkout, so its lock check read no lock (n/a). The lock was compared, and
passed, by the function runs and the landing checks in the checkout.

.. code-block:: text

   slew/func/SS: 0 pins over; worst place5461/A 0.3196 ns (at most 0.32)
   drop/VDD pass 0.67937 % (at most 1), 4.28 mV at clkbuf_sram_10 (88.29, 55.35)
   drop/VSS pass 0.56762 % (at most 1), 3.58 mV at u_control.u_table.g_half[1].u_macro.u_macro
   SIGNOFF PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run 2026-12-22-slice-tree-route
     - this run
   * - setup, worst mode and corner
     - +17.6 ps (SS)
     - +18.1 ps (SS)
   * - hold, worst mode and corner
     - +3.4 ps (FF)
     - +1.5 ps (FF)
   * - clock latency, skew, slew at TT
     - 276 ps, 84 ps, 40.4 ps
     - 281 ps, 67 ps, 39.6 ps
   * - power, power virus
     - 95.59 mW
     - 95.41 mW (estimate: given macro powers)
   * - static IR drop, VDD / VSS
     - 0.56% / 0.87%
     - 0.68% / 0.57% (estimate)
   * - utilization at GDS
     - 57.1%
     - 56.8%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 20 of 20, one equivalent each
   * - coverage, lines / branches
     - 99.77% / 99.74%
     - 99.77% / 99.74%

Bench. ``make sim`` now builds probes that watch all 48 collars (commit 84deac6): a collar's select
must not change in a cycle that accesses its SRAM, no BIST access may go out on the functional side,
and the BIST side must not stay selected once the collar's level is out of its held reset. Sign-off's
bench reaches nothing inside the design, so it leaves the probes out, and the landing checks run
``make sim`` for them. Three bad copies of the collar RTL, built outside the checkout, each failed the
bench:

.. code-block:: text

   select registered twice:       ERROR cycle 159: slice 0 link memory collar: select changed to 1 in a cycle that accesses its SRAM
   select gated by bist_addr[7]:  ERROR cycle 287: slice 0 link memory collar: BIST access with the functional side selected
   rf select held 3 cycles late:  ERROR cycle 2735: slice 0 flow-table half 0 collar: BIST side selected after its functional logic left reset

``make sim`` and ``make sim-banks4`` passed 12 of 12 each on the real RTL.

Not run or open:

- The slice's utilization (56.8%) is still above the outline's 54 +/- 2.
- The select's margin is one cycle: one more register stage would reach the first BIST access, and
  the bench would say so. The comment on ``DRAIN_CYCLES`` in the BIST controller names a slice input
  stage that does not exist (the drain of 15 cycles is long enough either way).
- The bad copies of the collar RTL are not kept as a bad-input case in ``tests/cases/``.
- A top mutant that takes the reset off slice 0's ``out_tkeep``, ``out_tlast`` and ``out_tuser`` pin
  registers survives. It changes those pins only while ``out_tvalid`` is low, where the interface
  gives no values, so no test was added.
- ``make scan-shift-slice``, ``vt-share`` and the views' check against the top were not run on this
  slice yet.
