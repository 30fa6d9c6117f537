# lilypad-phb

lilypad-phb is the verdict-pending packet hold buffer of a 400G deep-inspection processor, taken to
GDS in ASAP7 at 800 MHz on OpenROAD-flow-scripts. It parks each packet between the flow parser and the
egress scheduler until the inspection engines rule on its flow, then forwards it, cuts it at a length,
or drops it. The block is four identical hardened slices (`phb_slice`: eight 256x128 data banks, a
256x32 link memory and two 128x64 flow-table register files each) under a top (`lilypad_phb`: a
1,024-context directory in four 256x32 banks, the verdict port, the timeout scanner, the register port
and the memory BIST controller). Each slice takes and gives one 128-bit AXI4-Stream beat a cycle, 102.4
Gb/s each way.

![Routed slice](doc/images/phb_slice_route.png)

The routed slice: eight data banks in mirrored pairs along the north edge, the link and flow-table
macros above the I/O edge on the south (the flow's final routing picture of run `2026-12-25-clock-leaves`,
which run `2026-12-25-rebuild` repeated with the same figures). Its static IR maps at the power-virus load,
`doc/images/phb_slice_ir_vdd.png` and `phb_slice_ir_vss.png`, were written by `make ir-maps` from the
slice's sign-off: 0.711% worst on VDD and 0.633% on VSS (estimates: given macro powers). The finished top
of run `2026-12-25-rebuild`, with the four slices, the four directory banks between them and the scan
wires crossing the slices on M7, is in `doc/images/lilypad_phb_route.png` (drawn by
`scripts/layout_picture.tcl` from its final database), and its IR maps, `doc/images/lilypad_phb_ir_vdd.png`
and `lilypad_phb_ir_vss.png`, come from its sign-off by `make ir-maps` (estimates: given macro powers). Its
placement density after global routing in `doc/images/lilypad_phb_grt.png` is from an earlier run
(`2026-12-21-top-strip`).

## Status

Both levels are laid out from RTL freeze bec56ae and signed off in run `2026-12-25-rebuild`: SIGNOFF PASS
at the slice (28 checks) and at the top (29 checks), each with `--record`, and every own check passes on
the finished layout. `signoff/pending` is empty.

The layout carries three repairs (design review R26 to R28). The stream walker asks for a job's first
link read in the job's first cycle, so contexts of 48-byte packets leave at one beat a cycle (72 beats in
72 cycles in the bench). The BIST controller takes `mbist_mode` into one flop before it finds the edge,
and the `mbist` mode times that pin at its budget. The clock-tree check measures insertion with the OCV
derates, and with SLVT buffers in the slices' trees the latest sink reads 525.1 ps at SS against 595.
The slice's ECO puts leaf runs that the router took onto M2 and M3 behind clock buffers (R29), for 36.3 ps
of clock slew at TT. The top's ECO routes a round again from its database after global routing when the
round does not end clean: in this run its second round stopped on a pin without an access point
(DRT-1231), and the attempt that routed that pin's net afresh ended with 0 violations.

| target | requirement | measured | run (`runs/`) | commit |
|---|---|---|---|---|
| slice sign-off (`signoff run --record`, every check) | SIGNOFF PASS | SIGNOFF PASS, 28 checks; again on the slice rebuilt from an empty build/, with its recorded figures unchanged | 2026-12-25-clock-leaves, 2026-12-25-rebuild | 8c28089, dab185a |
| slice setup, every mode, SS/TT/FF | slack not negative | +26.0 ps worst (SS) | 2026-12-25-clock-leaves | 8c28089 |
| slice hold, every mode, SS/TT/FF | slack not negative | +1.5 ps worst (FF, a scan path into a register behind an ECO clock buffer) | 2026-12-25-clock-leaves | 8c28089 |
| slice slew, capacitance, fanout | Liberty's and the SDC's limits | pass at SS, TT and FF after the ECO split 3 long nets; the views give every pin its limit for the top | 2026-12-25-clock-leaves | 8c28089 |
| slice routing, LVS, equivalence, crossings | clean | router 0 violations in 42.8 minutes at 8 threads (run 2026-12-24-relayout), and again after the ECO's first round (40.2 minutes); its second round only swapped Vt; LVS, equivalence, crossings and structure pass | 2026-12-25-clock-leaves | 8c28089 |
| slice DRC | the kit's deck clean | pass | 2026-12-25-clock-leaves | 8c28089 |
| slice power and static IR drop, virus load | at most 1.0% a rail inside a slice | 104.18 mW over the virus's window; 0.711% worst rail (estimates: given macro powers) | 2026-12-25-clock-leaves | 8c28089 |
| slice clock insertion and slew | at most 330 ps inside a slice (595 ps from the top's pin); clock slew at most 60 ps | 189.8 to 278.4 ps at SS in the slice's view (SLVT tree); clock slew 36.3 ps at TT after the ECO put 18 clock pins of 3 drop-run leaves behind 5 buffers | 2026-12-25-clock-leaves | 8c28089 |
| slice utilization and outline | 54%, near square; at most 33,300 um2 | 54.7% at GDS, 32,901 um2 die | 2026-12-25-clock-leaves | 8c28089 |
| SLVT share, slice | at most 28% | 11.0% (`make vt-share`) | 2026-12-25-rebuild | bd0077b |
| scan chains, slice | 8, balanced, shifted on the netlist | 8 chains of 634 and 633 flops, all shift on the final netlist (`make scan-shift-slice`) | 2026-12-25-rebuild | dab185a |
| clock insertion and skew across slices (`make clock-tree`) | at most 595 ps from the clk_core pin to any flop or SRAM, with the OCV derates; skew across slices at most 100 ps | 414.1 to 525.1 ps at SS, 316.6 to 433.1 ps at TT, 262.3 to 388.3 ps at FF with the derates; slice means 15.1, 13.8 and 13.0 ps apart (estimates: typical SRAM views) | 2026-12-25-rebuild | bd0077b |
| top routing and GDS | clean | router 0 violations in 82.9 minutes at 14 threads; the ECO's first round (37 repeaters) routed again to 0 violations in 42.0 minutes; its second (8 repeaters and one net split by a buffer) stopped on a pin without an access point (DRT-1231), and the attempt that routed that pin's net afresh reached 0 violations in 39.6 minutes; DRC, LVS, routing, equivalence and gate-level simulation pass in sign-off | 2026-12-25-rebuild | bd0077b |
| top sign-off (`signoff run --record`, every check) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 2026-12-25-rebuild | bd0077b |
| top timing, every mode, SS/TT/FF | slack not negative | setup +14.7 ps (SS), hold +7.2 ps (FF) worst; slew, capacitance and fanout pass; clock pin slew 40.6 ps at TT, against 60 | 2026-12-25-rebuild | bd0077b |
| flat timing of the hierarchy (`make flat-timing`) | slack not negative in every mode at SS and FF | passes in func, shift and mbist at SS, TT and FF: setup +14.7 ps (SS), hold +1.5 ps (FF); margins by interface below (estimates: typical SRAM views) | 2026-12-25-rebuild | bd0077b |
| top static IR drop, virus load | at most 1.4% a rail at the top | sign-off passes; `make ir-maps` from its results 1.110% VDD at directory bank 1 and 0.840% VSS; `make ir-top` 1.046% VDD and 0.799% VSS; power 454.45 mW over the virus window (estimates: given macro powers) | 2026-12-25-rebuild | bd0077b |
| scan shift, whole hierarchy (`make scan-shift`) | every chain shifts on the final netlists | 36 chains pass: 4 top chains of 1,352 and 1,351 flops with 2 lockup latches in each of chains 1 to 3, 32 slice chains of 634 and 633 | 2026-12-25-rebuild | bd0077b |
| four-state run after reset (`make four-state`) | no control output unknown | pass | 2026-12-25-rebuild | bd0077b |
| top outline | 1.5:1, channels at most 12 um, signals on M1 to M7; at most 215,500 um2 | 378.98 x 568.35 um (1.500:1, 215,396 um2), channels 11.964 um, spine 204.93 um, no signal net above M7 | 2026-12-25-rebuild | bd0077b |
| SLVT share, top | at most 28% | 5.4% (2,193 of 40,628 cells) | 2026-12-25-rebuild | bd0077b |
| cells | 24,000 a slice and 15,000 at the top, estimated | 29,399 synthesized a slice and 34,257 at the top by the flow at RTL bec56ae, 151,853 in all; 36,432 a slice and 40,628 at the top at GDS, without fill, decap and tap cells | 2026-12-25-rebuild | bd0077b |
| SRAMs | 48 | 48 (11 in each slice, 4 at the top) | 2026-12-20-slice-first-synthesis | 98dfcaf |
| bench | every run passes | 12 of 12 at eight and at four banks, with the collar select probes; `+test=workload` ends with the 48-byte backlog and 48-byte packets in and out at once, `+test=actions` holds a drop behind the stream walk of its context on every slice, and `+test=bist` ends with one BIST run for each rising edge of `mbist_mode` | 2026-12-25-bench-walker-hold | 1106d95 |
| 48-byte packets released from a backlog | one beat a cycle | 72 beats in 72 cycles on every slice, at eight and at four banks (78 cycles at ae8757b) | 2026-12-24-bench-backlog48 | 94ceec5 |
| 48-byte packets in and out at once | one beat a cycle, at least 102 Gb/s each way | 1,200 beats in and 1,200 out in a window of 1,200 cycles on every slice (102.40 Gb/s each way), at eight and at four banks (960 out at ae8757b) | 2026-12-25-bench-walker-hold | 1106d95 |
| ingress and egress, sustained workload | 102 Gb/s a slice | 102.29 and 102.26 Gb/s | 2026-12-21-bench-r21 | b538f24 |
| ingress and egress, power virus | at least 102.0 Gb/s a slice | 102.40 and 102.40 Gb/s on every slice, at eight and at four banks | 2026-12-23-clean-rebuild | fcded80 |
| bank write, bank read and link memory, power virus | every slice, every cycle of the window | all three in each of the 481 cycles (601 ns) at eight banks and the 225 cycles at four; the window is bounded by a slice's cells (specification, Power) | 2026-12-23-clean-rebuild | fcded80 |
| verdict latency, uncontended | at most 12 cycles | 9 (sign-off's bench at the top) | 2026-12-25-rebuild | bd0077b |
| coverage | 90% of lines and of branches | 99.32% and 98.72% (top, sign-off); 99.77% and 99.75% (slice, sign-off) | 2026-12-25-rebuild | bd0077b, dab185a |
| mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30 and 19 of 20; slice 29 of 30 and 20 of 20, one of them replaced by sign-off's own proof. `make mutant-proofs` rebuilds each equivalent survivor from the RTL by its patch and proves it by k-induction over 8 cycles, both copies starting from zeros with the reset in the first cycle: top 6 (slice 0's `out_tuser` without reset, compared while `out_tvalid` is high) and 95 (a verdict queue entry not loaded in reset) at their modules, top 9 (the link memory enabled in every cycle) at the slice ports with every BIST run inside a held reset, and slice 18 (flow-table half 0 read on every read) at the flow table with no functional read while the collars' select is high. The RTL does not give either assumption in the first cycles of a BIST run started in traffic, so that window is not covered. Top 103 (slice 2 left out of the room check at four credits), which is not equivalent, is killed by the credit overrun case of `+test=backpressure`. Top 4 (the stream walker's hold on its flow cleared at a job's start in slice 2), new with RTL 00997d0, is caught by `walk_hold` in `+test=actions`, which runs on every slice | 2026-12-25-rebuild, 2026-12-24-relayout | bd0077b, 3e43812 |
| landing checks (`.ci/run`) | pass, about 20 minutes | 13 passed, 0 failed on a clean clone of a6d0d27 in 49 minutes, alone on the machine | 2026-12-25-rebuild | a6d0d27 |

Interface margins from `make flat-timing` on the signed-off top of run `2026-12-25-rebuild` (RTL bec56ae),
the smallest over func, shift and mbist at SS and FF, counted from the port budgets against the mean clock
arrival at every register of the block (estimates: typical SRAM views):

| interface | smallest setup margin | smallest hold margin |
|---|---|---|
| ingress (`in_*`) | +42.2 ps, `in_tlast[3]`, SS | +33.5 ps, `in_tdata[82]`, FF |
| egress (`out_*`) | +77.8 ps, `out_tready[2]`, SS | +44.7 ps, `out_tready[1]`, FF |
| verdict (`vd_*`) | +84.2 ps, `vd_ready`, SS | +72.5 ps, `vd_data[22]`, FF |
| register (`reg_*`, `rst_reg_n`) | +472.1 ps, `rst_reg_n`, SS | +44.7 ps, `rst_reg_n`, FF in shift |
| scan (`scan_*`, `test_mode`) | +151.6 ps, `scan_out[2]`, SS | +43.3 ps, `scan_in[9]`, FF |
| BIST (`mbist_*`) | +144.8 ps, `mbist_fail`, SS | +148.6 ps, `mbist_mode`, FF in mbist |
| reset (`rst_core_n`) | +379.3 ps, SS | +112.3 ps, FF in shift |

Open items (`signoff/pending` is empty):

- The top's ECO router stops in the second round on a pin without an access point (DRT-1231), on the
  same verdict queue flop in runs `2026-12-25-clock-leaves` and `2026-12-25-rebuild`, a net that the
  round had not touched. The new attempt with that net routed afresh ends clean, but why the router finds
  no access point there in its third pass is not known.
- The slice's worst hold is +1.5 ps at FF, on the scan path into a register that the ECO put behind a
  clock buffer, and flat timing reads the same +1.5 ps. The slice keeps no margin there for a later
  change.
- The slice's tree checks its leaves on placement estimates with the clock wire figures of M5, while the
  router puts leaf nets on M2 and M3. The ECO mends the leaves after routing, but the tree's own check
  still passes leaves that the routed layout reads at twice its estimate.
- The proofs of top 9 and slice 18 assume that a BIST run starts inside a held reset, which the RTL does
  not give in the first cycles of a BIST run started in traffic.
- A core reset released while `mbist_mode` is high starts a BIST run four edges later (lilypad-phb
  interfaces, BIST entry and exit). The integration notes ask the tester to hold `mbist_mode` low
  across the release.
- The top's ECO lists no setup swaps, because the resizer's Vt swaps crash on the routed top. Its
  routing passes go over the whole die and take most of its time, about 2 h 20 min in run
  `2026-12-25-rebuild` with the second round's new attempt.
- Resistance-aware layer assignment left the long lanes mostly on M2 and M3, where usage is 16% and 13%
  against 6% or less above.
- The kit has one RC extraction corner, so one SPEF serves SS, TT and FF in the hand-off set.

## Tools

The project needs the installed `signoff` command (the sign-off of record), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, SymbiYosys with yices (`make mutant-proofs`), Verilator, Icarus Verilog and OpenROAD's
`sta`. `make model` also needs Debian's `rumur` package.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the landing checks: sign-off's function group (lock, design, bench, mutants, coverage) at both levels, the slice flow through global placement with its own checks, early sign-off at both levels, and the floorplan and constraint checks with their expected failures |
| `make sim` | the top-level testbench, all twelve runs, on the RTL |
| `make sim-banks4` | the same bench with the slices built at `NUM_BANKS = 4` (outside sign-off) |
| `make model`, `model-bad-input` | the two Murphi protocol models (three runs, all passing in run `2026-12-24-models`), and three broken copies of them, each of which the verifier must stop on its assertion |
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-cts`, `slice-route`, `slice-eco`, `slice-final` | the slice flow by stage; `slice-eco` mends the last timing misses on the routed database |
| `make slice-views`, `slice-handoff` | the slice's LEF and one Liberty view a corner, each written in a session of its own; the hand-off set (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff/phb_slice/` |
| `make top-synth`, ... `top-route`, `top-eco`, `top-final`, `top-handoff` | the top flow by stage, and its hand-off set; `top-eco` mends the last slew, clock pin and timing misses on the routed database by repeaters, clock pin moves and Vt swaps |
| `make eco-route-bad-input` | the step that decides whether a round of the top's ECO routed clean, with the router stubbed, on five cases (two violations, none, a stop on a pin without an access point, another stop, no report), and the choice of wires that each new attempt takes off, on six cases; a round that does not route clean is routed again from its database after global routing, first with the nets of the pins it stopped on routed afresh, then with every net routed from its guides, and fails if that does not end clean either |
| `make -f flow/lilypad_phb.mk check-grid-bad-input` | the top floorplan's supply cut check on a slice pin cut laid under a strap, which it must stop on |
| `make scan-shift`, `scan-shift-slice`, `four-state`, `scan-port-proof` | the project's own gate-level checks: a shift through every chain, a four-state run after reset, and the proof that nothing samples `scan_in` outside shift |
| `make flat-timing`, `clock-tree`, `vt-share`, `outline`, `ir-maps`, `ir-top` | the project's own checks on the final databases: flat timing of the hierarchy in every mode at SS and FF, clock insertion and skew across slices, the SLVT share, the outline targets, the IR maps from the sign-off run, and the top's IR drop with each slice drawing its current along its supply straps |
| `make handoff-check` | every file of both hand-off sets present, and the pins of the LEF, each Liberty view and the netlist the same at each level |
| `make pin-map` | the pin map table of the integration notes, written from the top's hand-off LEF |
| `make timing-reports`, `timing-reports-record RUN=<name>` | an OpenSTA report for each level (the slice alone, the top with the slices' Liberty views, the flat hierarchy), mode and corner, 27 in all, from the final netlists and SPEFs into `build/handoff/LEVEL/timing/`; the record copies them into `runs/<name>/timing/` |
| `make check-function` | sign-off's function group at both levels |
| `make signoff` | both levels to GDS and their hand-off views, `signoff run` at each level, and the project's own checks, the timing reports and the hand-off check last |

Each own check has a target named `*-bad-input` that passes only when the check fails on its broken case
in `tests/cases/`. The clock-tree check has a second, `clock-tree-derate-bad-input`, which raises the late
derate on an unchanged netlist and must fail the insertion at every corner. It needs the routed top; on
the top of run `2026-12-25-rebuild` it failed as it must (850.2 ps at SS).

Each flow stage keeps its database in `build/flow/LEVEL/` and is redone when the content of its inputs
changes. `build/` is never committed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/wrappers/` holds the SRAM, clock-gate and synchronizer wrappers |
| `macros/` | behavioural models of the three SRAM macros, each with one cell fault that the bench can set for its BIST cases (none by default) |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the directory protocol and the slice's flow-table pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | flow configuration and hook scripts by level; `flow/scripts/` holds those both levels use |
| `scripts/` | the project's own checks (floorplan and scan, scan shift, four-state, flat timing, clock tree, Vt share, outline, IR maps), the IR bump generator and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | the specification, the interfaces, the design review and the integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | the bad inputs that the project's own checks must fail on |
