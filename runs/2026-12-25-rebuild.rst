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

The run was stopped with that attempt in its first pass, so its outcome, the rest of round 2, the top's
finish, views, sign-off and own checks are still to run. On the next run of ``make top-handoff`` with
this checkout and build/, the ECO goes on from round 2's starting database.

Landing checks
--------------

``.ci/run`` on a clean clone of e959e1f passed 13 of 13 in 59 minutes, beside the slice's flow and the
top's placement.
