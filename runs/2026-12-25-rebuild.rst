2026-12-25 rebuild
==================

Both levels are built again from an empty build/ on a new machine, at commit e959e1f, whose flow inputs
are those of run ``2026-12-25-clock-leaves`` but for the top's ECO routing scripts (RTL freeze bec56ae).
The flow runs at 8 threads and the top's detailed routing at 14, as before. The slice went on from its
placement beside the top's synthesis and placement on the placed slice's abstract.

ECO routing of the top
----------------------

Round 2 of the top's ECO in run ``2026-12-25-clock-leaves`` stopped on a pin without an access point
(DRT-1231), and routing on from the state that the stop left ended with 181 spacing violations. On that
run's databases, before its machine was replaced:

- Routing the round's database from after global routing again with the router's net ordering seed set
  to 1 gave the same counts (566, then 185) and stopped on the same pin in its third pass.
- ``detailed_route -no_pin_access`` on that database stopped at once: the router needs its own pin
  access first.
- ``pin_access`` on that database moved none of the recorded access points of the pins around the stop.

The round now routes from a database written after global routing. When detailed routing does not end
clean, ``eco_reroute.tcl`` routes that database again, at most twice: after a first stop on a pin, with
the wires taken off the nets of the pins it stopped on; otherwise, and after such an attempt, with the
wires taken off every net, so that the whole block is routed from the guides that global routing left in
the database (e959e1f). ``make eco-route-bad-input`` runs that choice on six cases with the router stubbed,
and fails on copies that always answer "pins", never give up, or answer "pins" after a "pins" attempt.

On the routed slice of this run, 37,389 of the 37,398 signal nets carry guides, as many as carry wires. With the router stubbed,
``eco_reroute.tcl`` ran both scopes on it: "pins" took the wires off the one net of the named pin, "all"
off 37,389 nets. With the real router, the "all" scope routed the slice from its guides to 0 violations
in 71.0 minutes at 6 threads, beside the slice's ECO and the top's tree, and wrote its routed database.
That is a trial on the slice, not on the top.

A stopped ECO now goes on from the round it was in (5635906): the work folder keeps the ECO's key, each
round's starting database and a mark for each round done. It was seen to resume round 2 from its start on
a stubbed flow, and to start afresh with another key.

Slice
-----

The slice came out as in run ``2026-12-25-clock-leaves``. Placement, then global routing, detailed
routing (0 violations, 51.5 minutes at 8 threads beside the top's placement and the landing checks), and
the ECO: round 1 listed 11 Vt swaps, 8 drive steps, 3 nets to split and 18 clock pins over 45 ps at TT
(worst 100.6 ps), and routed to 0 violations in 51.6 minutes; round 2 listed 5 Vt swaps and no clock pin
over 45 ps (worst 36.3 ps), with +26.0 ps setup and +1.5 ps hold in the ECO's own timing.

``signoff run signoff/phb_slice.toml --record``, started at commit dab185a::

    SIGNOFF PASS phb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its 25 figures to ``runs/signoff.csv`` with no change: setup +26.0 ps, hold +1.5 ps, power 104.18
mW, 440,186 um of wire. The IR drop is 0.711% on VDD and 0.633% on VSS, and ``make ir-maps
IR_MAPS_LEVELS=phb_slice`` wrote both maps byte for byte as committed (estimates: given macro powers).
Coverage 99.77% of lines and 99.75% of branches; mutants 29 of 30 and 20 of 20.

Own checks on the slice:

- ``make scan-shift-slice``: 8 chains of 634 and 633 flops shift on the final netlist.
- ``make vt-share`` read the slice at 11.0% SLVT (4,018 of 36,432 cells), against 28%, and then failed,
  as it must, on the top's database, which this run has not yet written.

Top
---

Placement on the placed slice's abstract read -63.5 ps with ideal clocks (37,126 cells, 65.2% of the
core, SLVT 5.4%), as in run ``2026-12-24-relayout``. Global routing ended with no overflow, -44.8 ps before
its repair and +21.0 ps setup, +10.0 ps hold after, as in run ``2026-12-25-clock-leaves``. Detailed routing
reached 0 violations in 82.9 minutes at 14 threads (68.1 in that run), beside the slice's sign-off.

The ECO started from that database in its new recipe. Round 1 came out as in run
``2026-12-25-clock-leaves``: 30 nets over 300 ps at SS (21 at FF, 25 at TT) and no clock pin over 55
ps, 37 repeaters, 29 nets routed again from 991 faults to 0 in 42.0 minutes, 3 Vt swaps, and +15.5 ps
setup and +7.2 ps hold in the ECO's own timing. Its mark and round 2's starting database were written.
Round 2 listed 6 nets over 300 ps at SS, split one net by a BUFx16f and added 8 repeaters, as before.
Its detailed routing went from 566 faults to 185 and stopped in its third pass, about 35 minutes in, on
the same pin as in run ``2026-12-25-clock-leaves``::

    [ERROR DRT-1231] Pin u_verdict.gen_queue\[0\].gen_entry\[2\].entry\[8\]$_DFF_P_/D does not have access point
    The round is not routed clean: detailed routing stopped on u_verdict.gen_queue\[0\].gen_entry\[2\].entry\[8\]$_DFF_P_/D, which has no access point in its window (DRT-1231)

The round caught the stop, and the first new attempt started at once on the database after global
routing, with the wires off that pin's net::

    net13146 of u_verdict.gen_queue\[0\].gen_entry\[2\].entry\[8\]$_DFF_P_/D is routed afresh
    1 nets lose their wires and are routed from their guides

The first session was stopped with that attempt in its first pass. The next session ran ``make
top-handoff`` again on the same checkout and build/, and the ECO went on from round 2's starting
database, as designed: round 1 was skipped by its mark, and round 2 listed the same nets, added the same
repeaters and stopped on the same pin in its third pass, after 566 and 185 faults. The first new
attempt, with net13146's wires off, then routed the whole round to 0 violations in four passes (581, 185,
188, 0) in 39.6 minutes at 14 threads, so the every-net attempt was not needed. Round 2's checks on the
result read +14.7 ps setup and +7.2 ps hold in the ECO's own timing, no driver over its slew target or
limit, and listed no Vt swap. The work folder's marks and starting databases were removed and its results
moved into the ECO's folder, and the finish, the three timing views (one corner a session) and the hand-off
set followed. The top has 40,628 cells besides fill, decap and tap cells.

The routed top is drawn in ``doc/images/lilypad_phb_route.png`` by ``scripts/layout_picture.tcl`` from
its final database.

Own checks on the finished top, at commit bd0077b:

- ``make flat-timing`` passes in func, shift and mbist at SS, TT and FF: setup +14.7 ps (SS, func and
  mbist), hold +1.5 ps (FF, inside a slice, as the slice alone reads). The interface margins are the
  same as on the top of run ``2026-12-25-clock-leaves``, to the tenth of a picosecond: ``in_*`` +42.2 /
  +33.5 ps, ``out_*`` +77.8 / +44.7, ``vd_*`` +84.2 / +72.5, ``reg_*`` +472.1 / +44.7, scan +151.6 /
  +43.3, ``mbist_*`` +144.8 / +148.6, ``rst_core_n`` +379.3 / +112.3 (setup at SS / hold at FF; estimates:
  typical SRAM views).
- ``make clock-tree`` passes with the OCV derates: ``clk_core`` insertion 414.1 to 525.1 ps at SS, 316.6 to
  433.1 at TT, 262.3 to 388.3 at FF, against 595; slice means 15.1, 13.8 and 13.0 ps apart; ``clk_reg``
  at most 159.5, 116.7 and 93.7 ps. ``make clock-tree-derate-bad-input`` fails the insertion at every
  corner, as it must (850.2, 701.1 and 628.7 ps).
- ``make vt-share``: slice 11.0% SLVT, top 5.4% (2,193 of 40,628 cells), against 28%.
- ``make outline``: 378.98 x 568.35 um (1.500:1), channels 11.964 um, spine 204.93 um, no signal net
  above M7; slice 181.33 x 181.44 um at 54.7%.
- ``make scan-shift``: 36 chains shift on the final netlists, the top's four of 1,352, 1,351, 1,351 and
  1,351 flops with 2 lockup latches in each of chains 1 to 3, the slices' 32 of 634 and 633.
- ``make four-state`` and ``make scan-port-proof`` pass (17 cut points at the top and 47 in the slice
  reached from ``scan_in``, none depending on it).
- ``make pin-map`` wrote the pin map from the hand-off LEF: 1,451 signal pins; the east and west pin
  runs start at 185.724 um and end at 382.620 um.
- ``make timing-reports`` wrote the 27 reports, none with negative slack, and ``make
  timing-reports-record RUN=2026-12-25-rebuild`` copied them into ``runs/2026-12-25-rebuild/timing/``:
  slice +26.0 ps setup (SS), +1.5 ps hold (FF); top on the slices' views +14.7 ps and +7.2 ps; flat
  +14.7 ps and +1.5 ps.
- ``make handoff-check`` failed when it was run before ``make timing-reports``, since the hand-off set
  lacked the 27 timing reports; after them it passed at both levels (1,451 pin names at the top compared
  between the LEF, the three Liberty views and the netlist, 0 differences).
- ``make mutant-proofs`` proves the four equivalent survivors again (k-induction over 8 cycles).

Top sign-off
------------

``signoff run signoff/lilypad_phb.toml --record``, started at commit bd0077b, beside the own checks::

    SIGNOFF PASS lilypad_phb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote 26 figures to ``runs/signoff.csv``: setup +14.7 ps (SS), hold +7.2 ps (FF), power 454.45 mW over
the virus window, 596,152 um of wire, 34,249 cells in sign-off's own synthesis, and the bench's figures,
the 48-byte backlog (72 beats in 72 cycles) and duplex (1,200 beats in and out in 1,200 cycles, 102.4
Gb/s each way) among them. Clock pin slew is 40.6 ps at TT at most (0 of 5,411 pins over 60 ps).
Coverage 99.32% of lines and 98.72% of branches; mutants 28 of 30 and 19 of 20 (survivors 6, 9 and 95,
which ``make mutant-proofs`` proves equivalent). DRC ran on 434 of the die's 2,166 windows with 0
violations. The run took about 50 minutes.

``make ir-maps`` read 1.110% on VDD, at directory bank 1, and 0.840% on VSS, at directory bank 3, from
its results (1.387% and 1.051% at 1.25 times the power), and wrote the maps
``doc/images/lilypad_phb_ir_vdd.png`` and ``lilypad_phb_ir_vss.png``; the slice's maps came out byte for
byte as committed. ``make ir-top``, with each slice's current drawn along its supply straps, read 1.046%
and 0.799%. The top draws 37.74 mW of its own and 104.18 mW in each slice (estimates: given macro powers).

With this run the layout is signed off at both levels, and the rows for flat timing and the clock-tree
check leave ``signoff/pending``, which is now empty.

Landing checks
--------------

``.ci/run`` on a clean clone of e959e1f passed 13 of 13 in 59 minutes, beside the slice's flow and the
top's placement.

``.ci/run`` on a clean clone of bd0077b passed 13 of 13 in 47 minutes, beside the top's sign-off and own
checks.

``.ci/run`` on a clean clone of a6d0d27, whose changes after bd0077b are records, documents and the
emptied ``signoff/pending``, passed 13 of 13 in 49 minutes, alone on the machine.
