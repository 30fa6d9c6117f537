2026-12-23 top repeaters
========================

Sign-off on the port-buffer top
-------------------------------

The top of run ``2026-12-23-port-buffers`` went through sign-off without DRC and the function group
(the run stopped at the end of a session, after the IR check). Setup and hold passed in every mode at
every corner, and five pending rows failed because nothing failed under them. Two checks failed:

- clocks: one clock pin at 72.9 ps at TT, against 60 ps, ``u_mbist.slice_fail_held[15]``. The tree
  builder had hung this register on a level-6 net between clock buffers, 52 um from its BUFx12f, on M2
  and M3.
- electrical: 16 pins over 320 ps at SS and TT and 34 at FF. Eleven were the inputs of north port buffers
  that a BUFx16f drove up the spine on 170 to 180 um of M3 (up to 492 ps), two were the loads of input
  buffers at the north edge 135 to 147 um away, and at FF an 85-load net of a BUFx24 read 338 ps.

The same timing setup on the project's own extraction of that layout gave the same 16 pins at SS. Counted
at every load, slice pins included, 134 nets read over 300 ps at SS and up to 531 ps. Most of them are
ingress lanes to ``u_slice1`` and ``u_slice3``, which a BUFx24 at the west edge drives over 200 to 280 um,
mostly on M2. Sign-off does not judge a slice pin's slew, since the slice's Liberty view sets no limit
on its inputs, and the placer's repair did not judge it either. On these nets the placement estimate read
0.4 to 2.1 times the extracted slews.

ECO
---

The ECO now adds repeaters before its Vt swaps (``eco_repeat_check.tcl``, ``eco_repeat.tcl``). Each
round lists the nets with a load over 300 ps, one corner a session, and the clock pins over 55 ps at the
typical corner. repair_design then works on the listed nets alone, with wires of at most 100 um and twice
the platform's wire resistance in its estimate. A clock pin on a net between clock buffers moves to the
nearest leaf buffer of its tree. Only the nets that these edits touch lose their wires and are routed
again.

================================  ==========================  ==========================
item                              round 1                     round 2
================================  ==========================  ==========================
nets listed (SS / FF / TT)        135 / 109 / 115             10 / 5 / 6
clock pins moved                  1 (24.6 um)                 0
repeaters                         274 in 133 nets             17 in 8 nets, 2 split nets
router violations by pass         3199, 335, 316, 2, 0        922, 168, 165, 3, 0
router time at 14 threads         35 min                      50 min, beside sign-off
ECO check setup / hold            +5.49 / +3.37 ps            +5.50 / +3.17 ps
drivers over the slew limit       6                           0
Vt swaps                          5                           0
================================  ==========================  ==========================

After round 1, sign-off (every check but DRC, routing and the function group) passed setup at +5.5 ps,
hold at +3.1 ps and the clock checks. Two pins stayed over the slew limit, ``place14323/A`` at 334.9 ps
(SS) and the 85-load net at 338.3 ps (FF), which repair_design had left. Three lanes into the slices
also read 316 to 341 ps after the router's detours. Round 2 lists what round 1 left and, where
repair_design again adds nothing, splits the net with one BUFx16f at its loads' centre.

Round 1 ran before the make rule had rounds. The rule's first round runs the same scripts on the same
lists, with the split step off, so a rebuild repeats it.

Own checks on the final top (commit 0720320)
-------------------------------------------------------------

::

   flat-timing      FAIL: setup -26.1 ps at SS in func and mbist, vd_data[10] to u_verdict.vd_ready,
                    2 endpoints; hold +1.9 ps at FF, shift passes
   clock-tree       pass: 348.7 to 570.5 ps at SS, 241.9 to 370.8 ps at FF; slice means 6.3 ps apart
                    at SS (estimates: typical SRAM views)
   vt-share         pass: SLVT 6.1% at the top, 10.4% in the slice
   outline          pass: 378.98 x 568.35 um (1.500:1), channels 11.964 um, utilization 64.6%
   scan-shift       pass: 36 chains
   four-state       pass
   scan-port-proof  pass

The flat-timing miss is the budget reference that ``signoff/pending`` describes: sign-off at the top
passes the same path.

Sign-off
--------

The whole sign-off of the final top, with ``--record``, on the flow of commit 0720320 and the pending
file of the records commit that follows it:

::

   SIGNOFF PASS lilypad_phb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.005503 hold_slack_ns=0.002711 power_mw=416.35 (estimate: given macro powers)
   drc 3 of 3 in 3612 s; mutants 2 of 2; coverage 3 of 3; electrical 19 of 19; clocks 24 of 24

A first attempt of this run still listed the nine slew rows in ``signoff/pending``, which failed since
nothing failed under them; it was stopped, the rows were removed and the run started again.
``make ir-maps`` on its results read 1.089% VDD and 0.831% VSS, and ``make ir-top`` 1.036% and 0.790%
(estimates: given macro powers).
