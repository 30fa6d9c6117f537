2026-12-25 clock leaves
=======================

This run mends the slice's clock slew at TT that run ``2026-12-24-relayout`` missed, on that run's
routed slice, and lays the top out again from its clock tree on the mended slice. RTL is unchanged
(freeze bec56ae). The flow runs at 8 threads and the top's detailed routing at 14, as before.

Cause
-----

The global router holds only the nets between clock buffers to ``CLOCK_ROUTING_LAYERS`` (M4 to M6 in
the slice) and routes a leaf net like a signal. On the routed slice of run ``2026-12-24-relayout`` the
leaf nets carried 8.5 mm of their 9.8 mm of wire on M2 and M3, against 0.2 mm of the 4.5 mm between
buffers. The failing leaf, ``clknet_1_0__leaf_u_control.u_drop_runs.g_entry[3].gated_clk``, ran 107 um
(66 um of M3) from its BUFx8_SL to twelve registers 19 to 42 um away, with 3.9 kohm of wire in the
extraction, and read 53 to 101 ps at TT. The tree's own leaf check estimates leaves with the clock wire
figures of M5, so it had passed them under 45 ps at SS.

Fix
---

The ECO now checks the clock pins where they are judged (``flow/phb_slice/eco_clock_check.tcl``): a
session of its own at the typical corner, on its own extraction of the routed slice, lists every register
clock pin over 45 ps. ``flow/scripts/eco_clock_leaves.tcl`` groups the listed pins of a leaf, worst
first, each group taking the listed pins within 15 um of its worst one, and puts each group behind a
BUFx4_SL at its centre, or halfway along the wire for a lone register. The top's ECO uses the same step
for a clock pin over 55 ps on a leaf net, where it stopped before.

The first slice sign-off after that fix passed the clock slew (36.3 ps) but failed hold by 7.1 ps at FF
in every mode, on one scan path::

    fail hold/func/FF: -0.007143 ns (at least 0), u_control.u_drop_runs.g_entry[1].entry[3]$_DFF_P_/QN to u_control.u_drop_runs.g_entry[3].entry[9]$_DFF_P_/SI

The new buffer delays ``g_entry[3].entry[9]`` by 22.5 ps, and its scan input comes straight from a flop of
the next drop-run entry that stayed on its leaf. The ECO's checks ran before its edits, so they never saw
that path. The slice's ECO now runs twice, the second round with the same checks on the first round's
result. This time the second round listed five Vt swaps and nothing to route, so the wiring stands. The
slice's views came out byte for byte the same as the first round's, so the top, already at its clock
tree on them, went on.

Slice
-----

==========================  =============================================================
step                        result
==========================  =============================================================
ECO round 1 check           11 Vt swaps, 8 drive steps, 3 nets to split, 18 clock pins over 45 ps (worst 100.6 ps)
ECO round 1                 5 clock buffers on 3 leaves, router 0 violations in 40.2 min
ECO round 2 check           0 clock pins over 45 ps (worst 36.3 ps); 5 Vt swaps (4 for slew, 1 for hold)
ECO round 2                 swaps only, no routing; worst hold +1.5 ps, setup +26.0 ps in the ECO's own timing
==========================  =============================================================

``signoff run signoff/phb_slice.toml --record``::

    SIGNOFF PASS phb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================  ===============================  ===============================
figure                    2026-12-24-relayout              this run
========================  ===============================  ===============================
setup, worst              +23.8 ps (SS)                    +26.0 ps (SS)
hold, worst               +3.4 ps (FF)                     +1.5 ps (FF)
clock slew at TT          101.4 ps (fails, limit 60)       36.3 ps
power, virus window       104.18 mW                        104.18 mW
IR drop, worst rail       0.710%                           0.711%
placed cells              36,427                           36,432
utilization               54.7%                            54.7%
========================  ===============================  ===============================

Power and IR are estimates (given macro powers), and timing that touches the SRAMs is an estimate
(typical views). The bench carried the two new cases of run ``2026-12-25-bench-walker-hold``: 15 of 15
items, coverage 99.77% of lines and 99.75% of branches, mutants 29 of 30 and 20 of 20.

Top
---

The top went on from its clock tree on the routed slice's views (slice insertion 189.8 to 278.4 ps in
the slow view)::

    Clock insertion at SS after repair: slice pins 220.8 to 221.2 ps, top registers 441.2 to 493.5 ps (mean 467.2), SRAMs 409.3 to 420.8 ps.

==========================  =============================================================
stage                       result
==========================  =============================================================
clock tree                  +20.1 ps setup, +10.0 ps hold after repair, 1,794 hold buffers
global route                no overflow; -44.8 ps before repair, +21.0 / +10.0 ps after, 328 hold buffers
detailed route              0 violations in 68.1 min at 14 threads, beside the slice's ECO and sign-off
ECO round 1                 30 nets over 300 ps, 37 repeaters, 29 nets routed again to 0 violations; 3 Vt swaps; +15.5 ps setup, +7.2 ps hold in the ECO's own timing
ECO round 2                 6 nets over 300 ps (389 ps worst, at SS), 8 repeaters; the router stopped (DRT-1231); with the retry 181 violations
==========================  =============================================================

No clock pin of the top read over 55 ps at TT in either round. The second round's router stopped after
45 minutes on a pin whose net the ECO had not touched::

    [ERROR DRT-1231] Pin u_verdict.gen_queue\[0\].gen_entry\[2\].entry\[8\]$_DFF_P_/D does not have access point

The repeater round now catches that stop, takes the wires off the pin's net and runs the router again on
the guides it has, at most twice. The ECO ran again from its first round with that change. Round 1 came
out as before (37 repeaters, 0 violations, 3 Vt swaps). Round 2 stopped at the same pin after 32
minutes, and the retry routed the die again but did not converge: 181 violations stood from the 3rd to
the 64th pass, 179 of them metal spacing on M1 and M2, with one short and one cut spacing, all in the
verdict queue at about (161 to 170, 350 to 367) um. Most pair a tree net of the queue entries' gated
clocks (``clknet_0_u_verdict.gen_queue[1].gen_entry[1].entry_clk`` and others) with a supply rail::

    [INFO DRT-0199]   Number of violations = 181.
    violation type: Metal Spacing   srcs: net:VDD net:clknet_0_u_verdict.gen_queue\[1\].gen_entry\[1\].entry_clk

The flow went on to its final stage, so the routed top is not clean and is not signed off. Taking the
wires off one net was not enough there. A next attempt should take the wires off every net with a pin in
a window around the stopped pin, or avoid the stop, whose pin lies about 97 um from the nearest new repeater,
before the router starts. The first round alone takes 45 minutes and the second 75 with the retry.

On that layout the own timing checks were run, to read the derated clock insertion and the interface
margins, which the router's leftover spacing faults hardly move:

- ``make clock-tree`` passes with the OCV derates: 414.1 to 525.1 ps at SS, 316.6 to 433.1 ps at TT and
  262.3 to 388.3 ps at FF from the pin, against 595 ps, and slice means 15.1, 13.8 and 13.0 ps apart.
- ``make clock-tree-derate-bad-input`` fails as it must, on all three corners (850.2 ps at SS).
- ``make flat-timing`` passes in func, shift and mbist at SS, TT and FF: setup +14.7 ps at SS, hold
  +1.5 ps at FF (the slice's own scan path above). The verdict port, which missed by 5.1 ps in run
  ``2026-12-23-clean-rebuild``, reads +84.2 ps at ``vd_ready``, and ``mbist_mode`` keeps +148.6 ps of
  hold at FF and at least +144.8 ps of setup in the mbist mode.

These figures rest on the SRAMs' typical views, so they are estimates. A trial sign-off run without
``--record`` (``signoff run signoff/lilypad_phb.toml --out build/signoff/lilypad_phb.trial``) on the same
layout passed 29 checks, DRC and routing among them, and failed only ``record``, whose figures it was not
asked to write::

    SIGNOFF FAIL lilypad_phb (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Sign-off's DRC reads a sample of the die's windows, and the router's own report still lists the 181
spacing faults, so this layout is not taken as clean and was not recorded. The top is to be signed off,
with ``--record``, on an ECO that routes clean.
