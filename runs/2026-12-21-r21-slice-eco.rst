===============================
R21 slice: Vt-swap ECO checked
===============================

The R21 slice's sign-off (run 2026-12-21-r21-slice) failed hold by 1.1 ps on two scan hookups and the
Liberty slew limit on 29 pins, and clock slew on two sinks. ``make slice-eco`` (flow of commit
e55677e) swapped eleven cells between Vt flavors on the routed database, with no placement or routing
change, and ``make slice-views`` wrote its GDS and views again. We then ran the three checks that had
failed, alone:

.. code-block:: text

   signoff run signoff/phb_slice.toml --only slack,electrical,clocks -j 6 --out build/signoff/phb_slice.eco

   PASS  electrical   19 of 19 items passed, 291 s
   PASS  slack        54 of 54 items passed, 292 s
   FAIL  clocks       12 of 15 items passed, 827 s
         fail slew/func/TT: 78.329 ps (at most 60), u_banks.hold_data[34]$_DFF_P_/CLK; 2 of 5056 pins over
   figures: period_ns=1.25 setup_slack_ns=0.02125 hold_slack_ns=0.001656

.. list-table::
   :header-rows: 1

   * - figure
     - before the swaps
     - after the swaps
   * - setup, worst (SS)
     - +21.3 ps
     - +21.3 ps
   * - hold, worst (FF)
     - -1.1 ps, 2 endpoints
     - +1.7 ps
   * - pins over the slew limit (SS)
     - 29
     - 0
   * - clock sinks over 60 ps (TT)
     - 2
     - 2

The clock slew is a tree matter (see run 2026-12-21-r21-slice) and stays in ``signoff/pending``. The other
checks were not run again on the swapped database: its whole sign-off run with ``--record`` is open. The
swaps touch no geometry but the cells' implant layers, so routing, LVS and DRC should stand, but that was
not checked.
