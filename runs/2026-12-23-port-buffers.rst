2026-12-23 port buffers and slice slew target
=============================================

The slice's ECO now mends slews to 290 ps. At 306 ps its check had passed a 41-load net at 303 ps,
which read 323.7 ps at SS after the ECO's full reroute. The check sized 9 drivers and swapped 11 Vt,
the router ended with 0 violations, and the slice's whole sign-off run passed (commit 96accb5):

::

   SIGNOFF PASS phb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns=0.024686 hold_slack_ns=0.000497 power_mw=95.826

The top was placed again with three changes (commits 8471ed2 and 96accb5):

- A port whose nearest cell stands over 20 um from its pin after global placement gets a BUFx4 at the
  pin, and the pin's wire is kept from repair. 774 of 1,385 signal ports took one. The north ports in
  the channel and ``test_mode`` had driven up to 190 um of wire from the pin.
- repair_design works 20% under the slew limit.
- Hold repair after global routing keeps 25 ps more on paths into a slice, and setup repair 20 ps.

Global routing ended at +19.7 ps setup and +10.0 ps hold with 782 hold buffers. Detailed routing first
stopped on M8 guides that global routing stacks over an M7 port pin when the pin's buffer stands in the
tile below (DRT-0155, four nets); they are dropped before detailed routing. The router then ended with
0 violations in 61 minutes at 14 threads (peak 26.9 GB). The ECO check read +5.2 ps setup and +3.8 ps
hold after 118 Vt swaps on its own extraction, with 101 drivers still over the slew limit.

=========================  =========================  ==========================
item                       2026-12-23-top-crossings   this run
=========================  =========================  ==========================
slice sign-off             FAIL (SS slew, 323.7 ps)   PASS, 27 checks
top GRT setup / hold       +10.4 / +9.7 ps            +19.7 / +10.0 ps
top ECO check setup/hold   -2.4 / -14.8 ps            +5.2 / +3.8 ps
top ECO check slew         not counted                101 drivers over 320 ps
=========================  =========================  ==========================

Not run at landing: the top's sign-off on this database and the project's own checks on it. The slew
drivers left by the ECO check were not yet read.
