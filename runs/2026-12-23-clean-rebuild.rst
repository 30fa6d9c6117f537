2026-12-23 clean rebuild
========================

Both levels were rebuilt with make from an empty build/, on a new machine, after the changes below.
The slice was built at 8 threads and signed off with ``--record``. The top was built at 8 threads
(routing at 14) from RTL 5406a24, finished after two ECO rounds and signed off with ``--record``. Its flat
timing missed setup at the verdict port once more, which led to RTL ae8757b, so the top is being built
again in the release run.

Changes
-------

- The verdict port drives ``vd_ready`` from registers alone (RTL 5406a24). The flat timing report of run
  ``2026-12-23-top-repeaters`` had shown ``vd_data[11:10]`` decoded into ``vd_ready`` after the channel
  wire, 26.1 ps short at SS.
- The slice's views give every input pin its slew limit (the loads' limit less the slice's own wire, 312
  to 320 ps at SS) and every output its load limit (75 to 92 fF at SS). The placed abstract that the top
  reads up to its clock tree carries the same limits. ``test_mode`` reaches no cell inside the slice and
  gets the cells' own 320 ps, because a trial top had read 2.0 to 2.8 ns on that wire at global route,
  unseen by repair.
- The top's placement puts a repeater every 90 um of path on the two-pin nets to slice pins, along the
  route through the spine, before repair. Global routing weighs wire resistance in its layer assignment.
- The ECO steps shared by both levels (legalization, routing, supply pins) are in
  ``flow/scripts/eco_steps.tcl``.
- The bench's power-virus window now holds a bank write, a bank read and a link access on every slice
  in every cycle, and sign-off takes power and IR from that window (601 ns). The last run took the
  whole virus run.

Slice
-----

The rebuilt slice came out as recorded before: 36,739 placed cells, 32,509 um2, setup +24.7 ps and hold
+0.5 ps, the same figures in ``runs/signoff.csv``. The router reached 0 violations in 52.9 minutes, the
ECO made 11 Vt swaps, 9 size-ups and 1 port hold buffer and routed again to 0 violations.

::

    SIGNOFF PASS phb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=103.29 ... setup_slack_ns=0.024686 hold_slack_ns=0.000497

Power is 103.29 mW and the worst rail drops 0.568% (estimates: given macro powers), both over the new
window. The earlier 95.83 mW was the mean over the whole virus run. Mutants 29 of 30 and 20 of 20,
coverage 99.77% of lines and 99.74% of branches.

Top repeaters by stage
----------------------

The run before is ``2026-12-23-top-repeaters`` (commit 0720320), whose repair counts at placement were not
kept.

================================  ==========================  ==========================
stage                             before                      this run
================================  ==========================  ==========================
global placement (timing-driven)  not kept                    1,454 buffers in 952 nets
port buffers                      774                         733
repeater stations                 none                        676 on 675 nets
placement repair                  not kept                    265 in 87 nets (87 slew misses)
clock tree repair                 not kept                    13 buffers, 2,129 hold buffers
global route repair               782 hold buffers            860 hold buffers, no repeaters
ECO nets listed, SS / FF / TT     135 / 109 / 115             24 / 19 / 20
ECO repeaters                     274 + 17, 2 split nets      25 + 6, 2 split nets
================================  ==========================  ==========================

Global routing ended with no overflow, at +20.1 ps setup and +10.0 ps hold after its sizing and Vt swaps
(-68.5 ps before them, on a directory SRAM enable from ``u_verdict.queue_count``). Layer usage stayed
low above M3 (M2 16.5%, M3 13.3%, M4 5.8%, M5 3.6%, M6 2.0%, M7 1.7%), so the resistance-aware
assignment moved few wires up. A trial on the tree-stage slice views read 46 pins over 320 ps after
global routing: the four ``test_mode`` pins (now limited) and 42 pins inside the spine at up to 362 ps,
the scan enable's tree among them, which are the ECO's to mend.

Detailed routing of the top reached 0 violations after five passes (16,224, 3,330, 2,711, 104, 0) in
57.7 minutes at 14 threads. The picture of the routed top before its ECO is
``doc/images/lilypad_phb_rebuild_route.png``.

Top ECO and finish
------------------

The two ECO rounds took 2 h on the routed top, most of it in two detailed routing passes over the whole
die (51 and 55 minutes at 14 threads, from 800 and 415 violations to 0). The first round listed 24, 19 and
20 nets over 300 ps at SS, FF and TT and added 25 repeaters, and its Vt step made 4 swaps. The second
listed 5, 4 and 4 nets, added 6 repeaters, 2 of them splitting a net, and made no swap. No clock pin was
over 55 ps in either round. The ECO's own timing read +13.6 ps setup and +7.2 ps hold after it.

Top sign-off
------------

``signoff run signoff/lilypad_phb.toml --record -j 8`` passed 28 checks, DRC, LVS, gate-level
simulation and IR among them, and failed one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail phb_slice: build/signoff/phb_slice/report.json says PASS, but changed since: rtl/phb_top_verdict.sv
    figures: ... synth_cells=34502 die_area_um2=2.154e+05 ... power_mw=450.92 period_ns=1.25
             setup_slack_ns=0.013575 hold_slack_ns=0.007165 timed_endpoints=38165 ...

The slice's bench builds the top's RTL, and RTL ae8757b (below) was committed while the run went on, so
the slice's sign-off no longer matched the tree. Every check of the top's own layout passed. Power is
450.92 mW over the virus window, 37.77 mW at the top and 103.29 mW in each slice (estimates: given macro
powers). ``make ir-maps`` read 1.109% on VDD at directory bank 1 and 0.843% on VSS from the run's
results, and ``make ir-top`` 1.046% on VDD with the slice pins cut along their straps.

The slice's sign-off was run again with ``--record`` on the bench and RTL of ae8757b, since its bench
builds the top's RTL: SIGNOFF PASS, 28 checks, with the same figures as recorded.

Own checks
----------

================  ========================================================================
check             result
================  ========================================================================
flat-timing       fails: setup -5.1 ps at SS in func and mbist (7 endpoints), below
clock-tree        passes: 352.5 to 575.5 ps at SS, 244.6 to 374.1 ps at FF, slice means
                  7.5 ps apart at SS and 6.3 ps at FF
vt-share          passes: SLVT 10.4% in the slice, 5.7% at the top
outline           passes: channels 11.964 um, spine 209.25 um, no signal above M7
scan-shift        passes: 36 chains, top 4 x 1,351 flops with 2 lockup latches in chains
                  2 and 3, slices 633 and 632
four-state        passes
scan-port-proof   passes
mutant-proofs     passes, and its bad input fails as it must
handoff-check     passes: 484 slice pins and 1,451 top pins agree in LEF, Liberty and
                  netlist; 28 files a level
timing-reports    27 of 27 written, kept in timing/ beside this record; the flat func and
                  mbist reports at SS show -5.1 ps
================  ========================================================================

The flat check now reads each interface's margin from its worst path, and in shift it holds the clock
gates' test enables unknown. Port slack had read -1150 ps at ``scan_en`` and ``mbist_mode``, which are
held constant in those modes, and 268 gates held at 1 had left the flops behind them without checks in
shift, where hold at SS is now +2.7 ps against +27.8 ps before.

The miss::

    Startpoint: vd_valid (input port clocked by clk_core)
    Endpoint: u_verdict.skid_tag[4]$_DFFE_PP_
      1205.1  input external delay, from the reference register's clock at 525.1 ps
      1372.9  after the port buffer and two BUFx16f wires down the channel
      1588.2  after the load enable of the skid word (NAND2x1, two buffers, AO21x1)
      1583.1  data required time, the capture clock at 394.4 ps
        -5.1  slack (VIOLATED)

``vd_valid`` gated the load enable of the 26-bit skid word after the channel wire. RTL ae8757b loads the
skid word in every cycle, since it is read only while ``skid_valid`` is set. ``make sim`` passes 12 of 12
with the verdict latency at 9 cycles, and sign-off's function group of the top passes with 28 of 30 and
19 of 20 mutants and 99.31% and 98.71% coverage. The top is being rebuilt from it in a clean clone. Its
synthesis has 35,284 cells, its placement read -49.3 ps with ideal clocks (-66.8 ps before), and one flat
func session at SS on its clock tree database, with placement parasitics and the final slice, read::

    interface vd_*    28 ports,  6 unconnected  setup     37.7 ps vd_valid          hold    164.0 ps vd_data[22]

with setup +6.4 ps over the whole block and one hold miss of 6.3 ps, which global routing's repair is
there to mend. Its global routing then ended with no overflow at +20.8 ps setup and +10.0 ps hold (2,100
hold buffers at the tree, 645 at global route), and its detailed routing was started. The slice of the clean clone came out identical to this run's: the same LEF, Liberty and
netlist, and the same SPEF but for its date line.

Not run
-------

- The flat timing of a top built from ae8757b, and the top's sign-off on it.
- A dry run, ``make -n signoff``, executed the recipe's ``signoff run`` lines, since the recipe calls
  ``$(MAKE)``, and emptied both levels' sign-off folders after the top's run. ``make ir-top`` had already
  read its inputs, and the IR maps and figures above were taken before.
