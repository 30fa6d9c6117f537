# lilypad-phb

lilypad-phb is the verdict-pending packet hold buffer of a 400G deep-inspection processor, taken to
GDS in ASAP7 at 800 MHz on OpenROAD-flow-scripts. It parks each packet between the flow parser and the
egress scheduler until the inspection engines rule on its flow, then forwards it, cuts it at a length,
or drops it. The block is four identical hardened slices (`phb_slice`: eight 256x128 data banks, a
256x32 link memory and two 128x64 flow-table register files each) under a top (`lilypad_phb`: a
1,024-context directory in four 256x32 banks, the verdict port, the timeout scanner, the register port
and the memory BIST controller). Each slice takes and gives one 128-bit AXI4-Stream beat a cycle, 102.4
Gb/s each way.

![Placed slice](doc/images/phb_slice_place.png)

The placed slice: eight data banks in mirrored pairs along the north edge, the link and flow-table
macros above the I/O edge, placement density in colour (run `2026-12-20-slice-placement`).

## Status

The design is not signed off. Both levels are placed at full size; clock trees, routing, GDS and the
sign-off runs of every mode are the next work. Open items stand in `signoff/pending`.

| target | requirement | measured | run (`runs/`) | commit |
|---|---|---|---|---|
| slice setup at placement, SS, `func` | WNS no worse than -62 ps | +64.3 ps, TNS 0 | 2026-12-20-slice-placement-adcf8d8 | adcf8d8 |
| top setup at placement, SS, `func` | WNS no worse than -62 ps | +3.9 ps, TNS 0 (estimate: slice views before its tree) | 2026-12-20-top-placement | fbd1b07 |
| slice utilization and outline | 54%, near square | 54.8%, 178.1 x 175.0 um | 2026-12-20-slice-placement-adcf8d8 | adcf8d8 |
| top outline and channels | 1.5:1, channels at most 12 um | 372.5 x 558.6 um (1.50:1), 11.988 um | 2026-12-20-top-placement | fbd1b07 |
| SLVT share | at most 28% at each level | 8.0% slice, 6.0% top | as above | |
| cells | 24,000 a slice and 15,000 at the top, estimated | 28,093 a slice, 34,898 at the top (placed, slices apart) | as above | |
| SRAMs | 48 | 48 (11 in each slice, 4 at the top) | 2026-12-20-slice-first-synthesis | 98dfcaf |
| scan chains | 8 a slice, 4 at the top, balanced | 8 of 598 or 597 flops; 4 of 1,349 or 1,348 | as above | |
| bench | every run passes | 11 of 11, at `NUM_BANKS` 8 and 4 | 2026-12-20-bench | adcf8d8 |
| ingress rate, power virus | at least 102.0 Gb/s a slice | 98.41 Gb/s (open) | 2026-12-20-bench | adcf8d8 |
| egress rate, power virus | at least 102.0 Gb/s a slice | 98.30 Gb/s (open) | 2026-12-20-bench | adcf8d8 |
| ingress and egress, sustained workload | 102 Gb/s a slice | 102.29 and 102.26 Gb/s | 2026-12-20-bench | adcf8d8 |
| verdict latency, uncontended | at most 12 cycles | 9 | 2026-12-20-bench | adcf8d8 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 86.7% and 90%; top 80% (open) and passed | 2026-12-20-ci | c3134f0 |
| landing checks (`.ci/run`) | pass, about 20 minutes | 9 passed, 0 failed, about 27 minutes | 2026-12-20-ci | c3134f0 |
| clock insertion, skew, hold at FF, IR drop, routing, DRC and LVS | as the specification | not run yet | | |

The slices are built at `NUM_BANKS = 8`. The first synthesis gave 26,735 slice cells at that size,
against the estimate of 24,000; four banks would drop four data banks from each slice and so the 48
SRAMs that the requirements place, so the count stays over the estimate
(run `2026-12-20-slice-first-synthesis`). The top is also over its estimate: its 1,024-bit valid and
ruled maps with their close decoders and its 40 event counters take most of its cells.

Open items beyond `signoff/pending`: the power virus stops short of line rate because the top serves
one verdict slot a cycle over its four directory banks (about 0.975 a cycle), and with one context a
packet on all four slices every packet needs its own verdict; an 8-bit per-slice epoch can alias
while a verdict waits in a held FIFO (design review R20); the scan data ports of the top's `func` and
`mbist` SDCs carry a multicycle path whose reason is written but not yet proved; and the top's scan
chains mix `clk_core` and `clk_reg` flops without lockup latches.

## Tools

The project needs the installed `signoff` command (the sign-off of record), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator and OpenROAD. `make model` also
needs Debian's `rumur` package.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the landing checks: sign-off's function group (lock, design, bench, mutants) at both levels, the slice flow through global placement with its own checks, early sign-off at both levels, and the floorplan and constraint checks with their expected failures |
| `make sim` | the top-level testbench, all runs, on the RTL |
| `make sim-banks4` | the same bench with the slices built at `NUM_BANKS = 4` (outside sign-off) |
| `make model` | the two Murphi protocol models |
| `make slice-synth`, `slice-floorplan`, `slice-place`, ... `slice-final` | the slice flow by stage |
| `make top-synth`, `top-floorplan`, `top-place`, ... `top-final` | the top flow by stage |
| `make check-function` | sign-off's function group at both levels |
| `make signoff` | both levels to GDS, then `signoff run` at each |

Each flow stage keeps its database in `build/flow/LEVEL/` and is redone when the content of its inputs
changes. `build/` is never committed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/wrappers/` holds the SRAM, clock-gate and synchronizer wrappers |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the directory protocol and the slice's flow-table pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | flow configuration and hook scripts by level; `flow/scripts/` holds those both levels use |
| `scripts/` | the floorplan and scan check, the IR bump generator and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | the specification, the interfaces, the design review and the integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | the bad inputs that the project's own checks must fail on |
