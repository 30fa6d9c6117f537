2026-12-24 relayout
===================

Both levels are laid out again from RTL freeze bec56ae, from an empty build/ on a new machine, at 8
threads (the top's routing at 14). The run carries three repairs (design review R26 to R28): the stream
walker asks for a job's first link read in the job's first cycle (00997d0), the BIST controller takes
``mbist_mode`` into one flop before it finds the edge (bec56ae), and the clock-tree check measures
insertion with the OCV derates, against which the slices' trees now use SLVT buffers.

Slice
-----

Synthesis gave 29,399 cells (29,205 at ae8757b). On the clock tree database, with placement parasitics
and the derates at SS, the slice's sinks read 145 to 209 ps from its clock pin, mean 188 ps. The routed
slice's view gives 189.0 to 277.9 ps.

=======================  ==========================================================
stage                    result
=======================  ==========================================================
global route             +3.0 ps setup, +8.0 ps hold, 292 hold buffers
detailed route           0 violations after 8 passes, 42.8 min at 8 threads
ECO check                11 Vt swaps, 8 drive steps, 23 pins still over 320 ps
ECO                      3 nets split, router 0 violations in 47.8 min
final (flow's report)    setup +25.6 ps, hold +0.04 ps, no slew violation
=======================  ==========================================================

The ECO check's swaps and drive steps left 23 pins at 320.5 to 325.0 ps, on a 56-load and a 64-load net
about 70 um long driven by BUFx12, whose slew is mostly wire, and on a flop's output::

    place6876 (BUFx12_ASAP7_75t_SL) over its slew limit, no faster Vt or size
    u_banks.hold_data[36]$_DFF_P_ (SDFHx1_ASAP7_75t_SL) over its slew limit, no faster Vt or size
    23 pins over their slew limit after the swaps

The ECO now splits every net that stays over the 290 ps target: the half of its loads furthest from the
driver goes behind a new BUFx6f_SL at their centre (ceaa0af). This run split three nets (2 of 4, 28 of 56
and 32 of 64 loads). The first ECO attempt without the split was stopped during its routing.

Top
---

Synthesis and placement read the placed slice's abstract. Placement read -63.5 ps with ideal clocks
(37,126 cells, 65.2% of the core, SLVT 5.4%).

The clock tree balanced the top's registers to the slices with 2 delay buffers on the register tree (the
slices were the later side before). At SS with placement parasitics the slice pins read 220.8 to 221.3
ps, so the latest sink is about 221 + 278 = 499 ps from the pin, against 575.5 ps without the derate in
run ``2026-12-23-clean-rebuild``::

    Slice insertion from its view: 189.0 to 277.9 ps.
    Clock insertion at SS after repair: slice pins 220.8 to 221.3 ps, top registers 441.2 to 493.5 ps (mean 467.2), SRAMs 409.3 to 420.8 ps.

The first global route failed with congestion, 144 in all, 53 on M6 and 89 on M7 (GRT-0116). About 40
clock gates of the event counters lie within 10 um of each other, 196 clock nets touch that area, and the
nets between clock buffers were held to M6 and M7 while M4 and M5 carried 6% and 4%. Those nets now take
M4 to M7.
The second global route ended with no overflow (M4 6.35%, M5 3.72%, M6 2.07%, M7 1.48%). Before its
repair it read -44.8 ps; after resizing and Vt swaps, and 322 hold buffers, +21.0 ps setup and +10.0 ps
hold.
Detailed routing of the top reached 0 violations in 68.4 minutes at 14 threads, beside the slice's
sign-off and the landing checks. Its ECO started after it and had not finished when this record was
written.

Slice sign-off
--------------

``signoff run signoff/phb_slice.toml --record`` on the slice of this run::

    SIGNOFF FAIL phb_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/TT: 101.42 ps (at most 60), u_control.u_drop_runs.g_entry[3].entry[24]$_DFF_P_/CLK; 9 of 5068 pins over

The miss is one leaf of the drop-run queue's gated clock, a BUFx8_SL whose twelve registers lie 19 to 42
um from it and read 53 to 101 ps at TT. The routed database before the ECO, extracted in a session of
its own at TT, reads the same (100.6 ps at ``entry[24]``), so the leaf came so from the tree and its
routing, not from the ECO. The tree's leaf check (``flow/phb_slice/post_cts.tcl``) judged every leaf at or
under 45 ps by the placement estimate at SS. With the clock wire estimated on M2 in place of M5, no leaf
of this tree read over 60 ps either, so the estimate reads the routed leaf at about half. The slice's
previous layout, with LVT clock buffers, passed at TT (41.3 ps). The mend belongs where routed parasitics
are known: the ECO check can list clock leaves over a target and give their far registers a buffer, as it
does for data nets, or the tree can cap a leaf's reach well under 40 um. Either needs a new slice layout.
The row stands in ``signoff/pending``.

========================  ===============================  ===============================
figure                    2026-12-23-clean-rebuild         this run
========================  ===============================  ===============================
setup, worst              +24.7 ps (SS)                    +23.8 ps (SS)
hold, worst               +0.5 ps (SS)                     +3.4 ps (FF)
slew at SS                pass                             pass (electrical 19 of 19)
clock slew at TT          41.3 ps                          101.4 ps (fails, limit 60)
power, virus window       103.29 mW                        104.18 mW
IR drop, worst rail       0.568%                           0.710%
placed cells              36,739                           36,427
utilization               55.4%                            54.7%
========================  ===============================  ===============================

Power and IR are estimates (given macro powers); timing that touches the SRAMs is an estimate (typical
views). Bench 15 of 15 items, with ``backlog48`` at 72 beats in 72 cycles, coverage 99.77% of lines and
99.75% of branches, mutants 29 of 30 and 20 of 20, DRC, LVS, equivalence, gate-level simulation, IR and
crossings pass.

Landing checks
--------------

``.ci/run`` on a clean clone of 3e43812 passed 12 of 12. The top's function group passed with coverage
99.32% and 98.72% and mutants 27 of 30 and 19 of 20. Survivors 6, 9 and 95 are the known equivalent ones
that ``make mutant-proofs`` proves. Survivor 4 is new: ``active <= walk_end`` in place of ``~walk_end``
at a job's start in the stream walker, which clears the walker's hold on its flow for the whole walk. No
bench run sees it yet, and it needs a case that depends on that hold.

Not run
-------

The top's ECO, final stage and views, its sign-off, ``make flat-timing``, ``make clock-tree`` and the
other own checks on the new layout. ``make clock-tree-derate-bad-input`` needs the routed top and has not
been seen to fail yet.
