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
macros above the I/O edge on the south (run `2026-12-23-slice-eco`). The static IR maps of the slice at
the power-virus load are in `doc/images/phb_slice_ir_vdd.png` and `phb_slice_ir_vss.png`, written by
`make ir-maps IR_MAPS_LEVELS=phb_slice` from the per-segment results of the sign-off of run
`2026-12-22-slice-tree-route` (estimates: given macro powers). The routed top, with the four slices,
the four directory banks between them and the scan wires crossing the slices on M7, is in
`doc/images/lilypad_phb_route.png` (run `2026-12-23-top-repeaters`). Its IR maps at the power-virus
load, `doc/images/lilypad_phb_ir_vdd.png` and `lilypad_phb_ir_vss.png`, come from the sign-off of the
same run by `make ir-maps` (estimates: given macro powers). Its placement density after global routing in
`doc/images/lilypad_phb_grt.png` is from an earlier run (`2026-12-21-top-strip`).

## Status

Both levels are being rebuilt from an empty build/ in run `2026-12-23-clean-rebuild`, after the verdict
port's fix (RTL frozen again at 5406a24, see the specification's RTL freeze section), pin limits in the
slice's views, repeater stations at the top's placement and the power virus's new window. The rebuilt
slice passes its whole sign-off (SIGNOFF PASS, 28 checks, `--record`) with the same layout and slacks as
before. The rebuilt top has passed global routing (no overflow, +20.1 ps setup and +10.0 ps hold) and
detailed routing (0 violations, `doc/images/lilypad_phb_rebuild_route.png`). The ECO's first listing reads
24 nets over 300 ps at SS, against 135 before the slice pin limits and the repeater stations. Its ECO,
finish and sign-off are still to run. Until then the top's rows below are
those of run `2026-12-23-top-repeaters`, built from RTL 0c9dcbf, and the flat-timing miss of that run
stands in `signoff/pending`.

| target | requirement | measured | run (`runs/`) | commit |
|---|---|---|---|---|
| slice sign-off (`signoff run --record`, every check) | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 2026-12-23-clean-rebuild | 00d8fae |
| slice setup, every mode, SS/TT/FF | slack not negative | +24.7 ps worst (SS) | 2026-12-23-clean-rebuild | 00d8fae |
| slice hold, every mode, SS/TT/FF | slack not negative | +0.5 ps worst (SS); one port hold buffer from the ECO | 2026-12-23-clean-rebuild | 00d8fae |
| slice slew, capacitance, fanout | Liberty's and the SDC's limits | pass at SS, TT and FF; the views give every pin its limit for the top | 2026-12-23-clean-rebuild | 00d8fae |
| slice routing, LVS, equivalence, crossings | clean | router 0 violations in 52.9 minutes at 8 threads, and again after the ECO; LVS, equivalence, crossings and structure pass | 2026-12-23-clean-rebuild | 00d8fae |
| slice DRC | the kit's deck clean | pass | 2026-12-23-clean-rebuild | 00d8fae |
| slice power and static IR drop, virus load | at most 1.0% a rail inside a slice | 103.29 mW over the virus's window; 0.568% worst rail (estimates: given macro powers) | 2026-12-23-clean-rebuild | 00d8fae |
| slice clock insertion and slew | at most 330 ps inside a slice (595 ps from the top's pin); clock slew at most 60 ps | 307 ps mean at SS, spread 112.7 ps inside the slice; slew 41.3 ps | 2026-12-23-clean-rebuild | 00d8fae |
| slice utilization and outline | 54%, near square; at most 33,300 um2 | 55.4% at GDS, 181.33 x 179.28 um, 32,509 um2 | 2026-12-23-clean-rebuild | 00d8fae |
| SLVT share, slice | at most 28% | 10.4% (`make vt-share`) | 2026-12-23-top-repeaters | 0720320 |
| scan chains, slice | 8, balanced, shifted on the netlist | 8 chains of 633 and 632 flops, all shift on the final netlist (`make scan-shift-slice`) | 2026-12-22-bist-select | 6b3b5a3 |
| clock insertion and skew across slices (`make clock-tree`) | at most 595 ps from the clk_core pin to any flop or SRAM; skew across slices at most 100 ps | 348.7 to 570.5 ps at SS, 241.9 to 370.8 ps at FF; slice means 6.3 ps apart at SS (estimates: typical SRAM views) | 2026-12-23-top-repeaters | 0720320 |
| top routing and GDS | clean | router 0 violations in 61 minutes at 14 threads; the ECO's two rounds of repeaters routed again to 0 violations (35 and 50 minutes); DRC, LVS, routing, equivalence and gate-level simulation pass in sign-off | 2026-12-23-top-repeaters | 0720320 |
| top sign-off (`signoff run --record`, every check) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 2026-12-23-top-repeaters | 0720320 |
| top timing, every mode, SS/TT/FF | slack not negative | setup +5.5 ps, hold +2.7 ps worst; slew, capacitance and fanout pass; clock pin slew passes at TT | 2026-12-23-top-repeaters | 0720320 |
| flat timing of the hierarchy (`make flat-timing`) | slack not negative in every mode at SS and FF | setup -26.1 ps at SS in func and mbist (vd_data[10] to u_verdict.vd_ready, 2 endpoints); hold +1.9 ps at FF; shift passes (open) | 2026-12-23-top-repeaters | 0720320 |
| top static IR drop, virus load | at most 1.4% a rail at the top | sign-off passes; `make ir-maps` from its results 1.089% VDD at directory bank 1 and 0.831% VSS; `make ir-top` 1.036% and 0.790% (estimates: given macro powers) | 2026-12-23-top-repeaters | 0720320 |
| scan shift, whole hierarchy (`make scan-shift`) | every chain shifts on the final netlists | 36 chains pass: 4 top chains of 1,351 and 1,352 flops with 6 lockup latches in all, 32 slice chains of 632 and 633 | 2026-12-23-top-repeaters | 0720320 |
| four-state run after reset (`make four-state`) | no control output unknown | pass | 2026-12-23-top-repeaters | 0720320 |
| top outline | 1.5:1, channels at most 12 um, signals on M1 to M7 | 378.98 x 568.35 um (1.500:1), channels 11.964 um, spine 209.25 um, no signal net above M7, utilization 64.6% | 2026-12-23-top-repeaters | 0720320 |
| SLVT share, top | at most 28% | 6.1% | 2026-12-23-top-repeaters | 0720320 |
| cells | 24,000 a slice and 15,000 at the top, estimated | 29,205 synthesized a slice and 34,502 at the top, 151,322 in all (`make synth-breakdown`, `doc/reports/top_synth_breakdown.txt`); 36,739 placed in a slice at GDS | 2026-12-23-clean-rebuild | c1a0ece, 00d8fae |
| SRAMs | 48 | 48 (11 in each slice, 4 at the top) | 2026-12-20-slice-first-synthesis | 98dfcaf |
| bench | every run passes | 12 of 12 at eight and at four banks, with the collar select probes | 2026-12-22-bist-select | 84deac6 |
| ingress and egress, sustained workload | 102 Gb/s a slice | 102.29 and 102.26 Gb/s | 2026-12-21-bench-r21 | b538f24 |
| ingress and egress, power virus | at least 102.0 Gb/s a slice | 102.40 and 102.40 Gb/s on every slice, at eight and at four banks | 2026-12-23-clean-rebuild | fcded80 |
| bank write, bank read and link memory, power virus | every slice, every cycle of the window | all three in each of the 481 cycles (601 ns) at eight banks and the 225 cycles at four; the window is bounded by a slice's cells (specification, Power) | 2026-12-23-clean-rebuild | fcded80 |
| verdict latency, uncontended | at most 12 cycles | 9 | 2026-12-23-clean-rebuild | 5406a24 |
| coverage | 90% of lines and of branches | 99.17% and 98.39% (top, function group); 99.77% and 99.74% (slice, sign-off) | 2026-12-23-clean-rebuild | fcded80, 00d8fae |
| mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30 and 18 of 20 (`build/signoff/mutants-top`); slice 29 of 30 and 20 of 20, one of them replaced by sign-off's own proof (`build/signoff/mutants-slice`). `make mutant-proofs` rebuilds each equivalent survivor from the RTL by its patch and proves it by k-induction over 8 cycles, both copies starting from zeros with the reset in the first cycle: top 6 (slice 0's `out_tuser` without reset, compared while `out_tvalid` is high) and 95 (a verdict queue entry not loaded in reset) at their modules, top 9 (the link memory enabled in every cycle) at the slice ports with every BIST run inside a held reset, and slice 18 (flow-table half 0 read on every read) at the flow table with no functional read while the collars' select is high. The RTL does not give either assumption in the first cycles of a BIST run started in traffic, so that window is not covered. Top 103 (slice 2 left out of the room check at four credits) is not equivalent: it overruns slice 2's credits, and the bench has no case for it yet (open item below) | 2026-12-23-clean-rebuild | a762b4e |
| landing checks (`.ci/run`) | pass, about 20 minutes | 10 passed, 0 failed on a clean clone of cb70793 (28 minutes, beside the top's sign-off) | 2026-12-23-ci-landing | cb70793 |

Open items beyond `signoff/pending`:

- The rebuilt top's detailed routing, ECO rounds, finish and sign-off, and the project's own checks on
  it, flat timing with its table of interface margins among them, are still to run.
- Mutant 103 of the top survives. A bench case that kills it was written and run on a copy of the bench
  (it passes on the RTL in 84,636 cycles and fails on the mutant with 40 errors), and it goes into
  `+test=backpressure` once sign-off's function group can be run again with it.
- The proofs of top 9 and slice 18 assume that a BIST run starts inside a held reset, which the RTL does
  not give in the first cycles of a BIST run started in traffic.
- The top's ECO lists no setup swaps, because the resizer's Vt swaps crash on the routed top.
- Resistance-aware layer assignment left the long lanes mostly on M2 and M3, where usage is 16% and 13%
  against 6% or less above.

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
| `make model` | the two Murphi protocol models |
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-cts`, `slice-route`, `slice-eco`, `slice-final` | the slice flow by stage; `slice-eco` mends the last timing misses on the routed database |
| `make slice-views`, `slice-handoff` | the slice's LEF and one Liberty view a corner, each written in a session of its own; the hand-off set (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff/phb_slice/` |
| `make top-synth`, ... `top-route`, `top-eco`, `top-final`, `top-handoff` | the top flow by stage, and its hand-off set; `top-eco` mends the last slew, clock pin and timing misses on the routed database by repeaters, clock pin moves and Vt swaps |
| `make -f flow/lilypad_phb.mk check-grid-bad-input` | the top floorplan's supply cut check on a slice pin cut laid under a strap, which it must stop on |
| `make scan-shift`, `scan-shift-slice`, `four-state`, `scan-port-proof` | the project's own gate-level checks: a shift through every chain, a four-state run after reset, and the proof that nothing samples `scan_in` outside shift |
| `make flat-timing`, `clock-tree`, `vt-share`, `outline`, `ir-maps`, `ir-top` | the project's own checks on the final databases: flat timing of the hierarchy in every mode at SS and FF, clock insertion and skew across slices, the SLVT share, the outline targets, the IR maps from the sign-off run, and the top's IR drop with each slice drawing its current along its supply straps |
| `make pin-map` | the pin map table of the integration notes, written from the top's hand-off LEF |
| `make timing-reports`, `timing-reports-record RUN=<name>` | an OpenSTA report for each level (the slice alone, the top with the slices' Liberty views, the flat hierarchy), mode and corner, 27 in all, from the final netlists and SPEFs into `build/handoff/LEVEL/timing/`; the record copies them into `runs/<name>/timing/` |
| `make check-function` | sign-off's function group at both levels |
| `make signoff` | both levels to GDS and their hand-off views, `signoff run` at each level, and the project's own checks |

Each own check has a target named `*-bad-input` that passes only when the check fails on its broken case
in `tests/cases/`.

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
