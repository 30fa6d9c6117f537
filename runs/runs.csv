run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
2026-12-20-slice-first-synthesis,phb_slice,synth,,,,,,15242.7,26735,98dfcaf,NUM_BANKS=8; 11 SRAMs; 4609 flops; 35 clock gates; SLVT 11.5%; RTL of 17:04
2026-12-20-slice-placement,phb_slice,place,-119.2,-2909.9,-2.1,,,16150.0,27498,98dfcaf,SS func ideal clocks; util 55.2%; SLVT 6.1%; RTL of 17:04; op_flow to bank address in 22 levels
2026-12-20-slice-placement,phb_slice,place,42.2,0.0,-1.9,,,16184.4,27986,2629a1a,SS func ideal clocks; util 55.3%; SLVT 9.3%; RTL of 18:10 (working tree)
2026-12-20-slice-placement,phb_slice,place,98.3,0.0,-2.1,,,16251.9,28152,83211b6,SS func ideal clocks; util 54.8%; SLVT 8.5%; RTL of 18:45 (working tree); die 178.1 x 175.0 um
2026-12-20-slice-ci-placement,phb_slice,global_place,,,,,,,,2629a1a,CI variant without timing- and routability-driven passes; 8 min 43 s from a clean build
2026-12-20-top-placement,lilypad_phb,global_place,,,,,,,,81b7f74,stand-in top RTL; routability-driven global placement 1056 s with 25% of tiles overflowed through 10 rounds; turned off
2026-12-20-top-placement,lilypad_phb,place,-45.3,-4416.0,2.1,,,129282.9,35543,98dfcaf,placeholder slice views from the partition budgets; SS func ideal clocks; util 63.0%; SLVT 5.9%; top RTL of 17:48 (working tree); 232 of 233 failures are pass-through ports
2026-12-20-top-placement,lilypad_phb,place,-1577.5,-977090.9,-1669.5,,,129984.9,35677,2629a1a,slice views from its placed database as written: unbuffered clock net as a 1.7 ns clock tree path; discarded
2026-12-20-top-placement,lilypad_phb,place,-0.6,-0.6,10.7,,,129863.4,34897,83211b6,slice views from its placed database of 17:26 with an ideal clock (estimate); SS func ideal clocks; util 63.0%; SLVT 6.0%; vd_valid to u_verdict.in_flight in 7 levels
2026-12-20-bench,lilypad_phb,rtl bench,,,,,,,,adcf8d8,11 runs pass at NUM_BANKS 8 and 4; virus 98.41 in / 98.30 out Gb/s; workload 102.29 / 102.26; latency 9
2026-12-20-top-placement,lilypad_phb,place,-21.7,-1983.7,10.6,,,131403.0,34928,f7b9d6e,slice views from its placed database of 19:44 with an ideal clock (estimate); outline 372.50 x 558.63 um at 1.5:1; SS func ideal clocks; util 64.0%; SLVT 6.0%; register address decode into the event counters in 23 levels
2026-12-20-slice-placement-adcf8d8,phb_slice,place,64.3,0.0,-2.0,,,16235.9,28093,adcf8d8,SS func ideal clocks; util 54.8%; SLVT 8.0%; die 178.1 x 175.0 um; 8 chains
2026-12-20-signoff-function,phb_slice,function,,,,,,,,adcf8d8,lock design bench pass; mutants 23 of 30 (76.7%) over all modules, control draw passes
2026-12-20-signoff-function,lilypad_phb,function,,,,,,,,adcf8d8,mutants 22 of 30 (73.3%) over all modules, control draw passes
2026-12-20-top-placement,lilypad_phb,place,3.9,0.0,11.7,,,131405.6,34898,fbd1b07,as the row before with the M7 and M9 strap offsets taken as centre lines (pins off the straps; VDD bump column at 25 um); worst vd_valid to u_verdict.in_flight in 7 levels
2026-12-20-ci,both,ci,,,,,,,,c3134f0,9 passed 0 failed on a clean clone in about 27 min; top mutants 24 of 30 open; slice mutants 26 of 30 and 18 of 20
2026-12-21-slice-first-route,phb_slice,cts,,,,,,,,295e81a,first pass: SRAM clock pins on leaves; hold repair stopped at RSZ-0060 with 6761 buffers
2026-12-21-slice-first-route,phb_slice,route,6.5,0.0,20.0,0,14820,,,295e81a,second pass: setup and hold at the tree (placement parasitics); 7858 hold buffers; stopped in the second detailed-routing pass
2026-12-21-slice-route,phb_slice,final,9.8,0.0,-0.3,0,0,16781.6,34565,b448396,flow timing SS setup FF hold; 4476 hold buffers; DRT 93 min; util 56.6%; SLVT 5.8%; RTL of 3a24b33
2026-12-21-bench,both,bench,,,,,,,,3a24b33,11 of 12 runs pass (cover_order fails: R21); workload 102.29/102.26 Gb/s; virus 97.48/97.38; latency 9; coverage 99.27%/98.96%; mutants 24/30 and 15/20
2026-12-21-slice-signoff,phb_slice,signoff,27.0,0.0,-13.9,0,0,,34565,3596624,SIGNOFF FAIL: 24 passed; hold at input ports; gatesim bench fault; mutants 25/30; no record row; IR 0.56%/0.87%; power 92.85 mW (estimate)
2026-12-21-ci,both,ci,,,,,,,,58eaa63,8 passed 1 failed (slice mutants 25 of 30; now pending) in 46 min beside other jobs
2026-12-21-top-tree,lilypad_phb,place,13.1,0.0,8.6,,,131385.2,34760,3a24b33,views of the placed slice; lockups; working tree
2026-12-21-top-tree,lilypad_phb,cts,-45.8,,20.0,0,,,,3a24b33,trial: trunk 253 ps to slice pins; top registers 424-498 ps; 6891 hold buffers at a 20 ps margin
2026-12-21-top-tree,lilypad_phb,place,-101.8,-230.7,-26.8,,,131541.0,35443,3a24b33,views of the slice tree database; 3 lockups; mode pins free; SS ideal clocks
2026-12-21-top-tree,lilypad_phb,cts,-68.1,-243.7,7.8,0,,,,3a24b33,sign-off SDC at SS with placement parasitics; slice pins 255 ps; top 515-573 ps; scan pass-throughs of the upper slices fail
2026-12-21-slice-signoff,phb_slice,gatesim,,,,,,,,3596624,--only gatesim on the mended bench: 22 of 22 items pass
2026-12-21-bench-stale-fill,both,function,,,,,,,,99607f4,make sim 11 of 12 (cover_order: R21); slice mutants 27 of 30 (was 25); top 24 of 30; coverage 99.27%/98.96%
2026-12-21-slice-eco,phb_slice,eco,,,-13.5,,,,,aeec786,eco_check on extracted parasitics: 248 port endpoints under 12 ps; 511 BUFx2_R; routing only new nets stopped three times at DRT-1231
2026-12-21-slice-eco,phb_slice,final,7.0,0.0,,0,0,,35076,aeec786,every signal net routed again on its guides: 12432 violations after pass 1; 0 after pass 5; 92 min at 8 threads
2026-12-21-slice-eco,phb_slice,signoff,27.9,0.0,4.1,0,0,,35076,aeec786,SIGNOFF PASS: 27 passed; --record; mutants 27/30; gatesim 22/22; IR 0.56%/0.87%; power 92.87 mW (estimate)
2026-12-21-top-route,lilypad_phb,cts,2.9,,5.0,,,,,aeec786,routed slice views; scan pins across each slice; slice pins 254 ps; top registers 467-535 ps; 1596 hold buffers
2026-12-21-top-route,lilypad_phb,grt,-178.4,-1901.5,,0,,,,aeec786,repair after global routing stopped twice at DPL-0036 (80 min each); skipped; scan_out nets of the lower slices detour on M2/M3
2026-12-21-top-route,lilypad_phb,route,,,,,18357,,,aeec786,first detailed-routing pass 61 min at 8 threads; 7260 M2 end-of-line keep-out; no cell padding at the top; stopped
2026-12-21-bench-r21,both,function,,,,,,,,b538f24,R21 fixed and BIST fault cases; make sim 12 of 12; slice mutants 28/30 and 17/20; top 27/30 and 16/20; coverage slice 99.77%/99.74% top 99.58%/99.35%
2026-12-21-ci-landing,both,ci,,,,,,,,a3d8362,9 passed 0 failed on a clean clone in about 48 min; function group at both levels passes with the R21 fix and BIST faults
2026-12-21-bench-mutants,both,function,,,,,,,,d930242,bench cases for surviving mutants; make sim 12 of 12; top mutants 28/30 and 19/20 (6 9 94 not visible or equivalent); slice 29/30 and 17/20 (18 equivalent); coverage unchanged
2026-12-21-r21-slice,phb_slice,grt,-3.4,,7.8,0,,,,de4fc8f,R21 RTL; 4647 hold buffers on the tree; port hold pass at global route: 11 endpoints under 18 ps, 11 BUFx2_R; die 178.09 x 177.12 um
2026-12-21-r21-slice,phb_slice,final,19.7,0.0,,0,0,17160.0,,d444ba2,DRT 7 passes to 0 (14876 after the first) in about 2 h 10 min beside other runs; ECO check found no port path under 12 ps; flow report setup at SS
2026-12-21-r21-slice,phb_slice,signoff,21.3,0.0,-1.1,0,0,,37625,d444ba2,SIGNOFF FAIL: 24 passed; hold on 2 scan hookups; 29 pins over the slew limit; clock slew 78.3 ps at TT on 2 sinks; --record; IR 0.56%/0.87%; power 93.38 mW (estimate)
2026-12-21-r21-slice-eco,phb_slice,signoff,21.3,0.0,1.7,,,,,e55677e,--only slack electrical clocks after 11 Vt swaps: slack and electrical pass; clocks fail (same 2 sinks)
2026-12-21-top-m7,lilypad_phb,grt,-335.3,,-14.7,0,,,,b341d81,trial on the slice tree-database views; M8 in range with no room: wires cross the slices on M7; timing not comparable with routed views
2026-12-21-top-r21,lilypad_phb,place,-63.2,-1446.6,-3.2,,,133063.5,35336,e55677e,placed R21 slice abstract; ideal clocks; util 64.8%; SLVT 5.6%
2026-12-21-top-r21,lilypad_phb,cts,20.0,,5.0,,,,,e55677e,routed R21 slice views before the swaps; slice pins 253.5 ps; top registers 489-559 ps; 1019 hold buffers; 20 ps setup margin
2026-12-21-top-r21,lilypad_phb,grt,,,,2246,,,,e55677e,GRT-0116 overflow on M6 and M7 over the slices (scan_out and reg_rdata steps) with the whole-slice obstruction; stopped
2026-12-21-top-r21,lilypad_phb,grt,,,,0,,,,91ce7b8,trial: the tree database with the slices swapped to an abstract 1 um short of their outer edge; global route only; no overflow after 14 extra rounds
2026-12-21-ci-landing,both,ci,,,,,,,,88f6b16,9 passed 0 failed on a clean clone in about 61 min beside other runs; ci_top and top early sign-off passed again on 91ce7b8
2026-12-21-bench-survivors,phb_slice,function,,,,,,,,d1cc224,late-mark case in cover_order; make sim 12 of 12; slice mutant 101 fails cover_order on a hand copy and on +signoff_mutant=101; 96 and 93 not visible at the ports; mutant check not repeated
2026-12-21-slice-tree,phb_slice,cts,3.8,,10.0,,,,,26544ac,branch cap 80%: every hold_clk register within 35 um of its leaf buffer; 4614 hold buffers
2026-12-21-slice-tree,phb_slice,route,,,,,0,,,26544ac,branch cap 80%: 5 router passes to 0; 34 port-hold buffers at global route; ECO check 3 Vt swaps and hold -0.5 ps left; own TT reading 69.7 ps clock slew on a 22-register leaf; sign-off run stopped
2026-12-21-slice-tree,phb_slice,cts,9.7,,10.0,,,,,ddfcb3e,default cap; 2 halfway buffers for registers 79 and 82 um from their leaf; worst leaf estimate 42.2 ps (was 107.3); 4647 hold buffers; not routed
2026-12-21-slice-tree,phb_slice,signoff,21.25,,1.66,,0,,,cd150ec,R21 slice with 11 Vt swaps (flow d444ba2 e55677e); SIGNOFF OPEN 26 passed; clocks open (78.3 ps at TT on 2 sinks); mutants 29/30 and 19/20
2026-12-21-ci-landing-2,both,ci,,,,,,,,cd150ec,9 passed 0 failed on a clean clone in 59 min beside the routers; top mutants 28/30 and 19/20; slice 29/30 and 18/20; coverage top 99.58/99.35% slice 99.77/99.74%
2026-12-21-top-strip,lilypad_phb,place,-63.2,-1446.6,-3.2,,,133063.5,35336,1ad5b3b,placed R21 slice abstract 1 um short of its outer edge; same placement as 2026-12-21-top-r21
2026-12-21-top-strip,lilypad_phb,cts,20.0,,5.0,,,,,1ad5b3b,routed views of the swapped R21 slice; 1019 hold buffers
2026-12-21-top-strip,lilypad_phb,grt,10.4,,2.8,0,,,,1ad5b3b,no overflow after 42 extra rounds; resize-only setup repair from -86.4 ps; 173 hold buffers; 14 two-pin detours (reg_rdata 3.5x)
2026-12-21-top-strip,lilypad_phb,route,,,,,0,,,1ad5b3b,router passes 17719 3766 3194 89 17 17 0 in 3 h 57 min (M2 end-of-line keep-out most after pass 2); no sign-off run yet
2026-12-21-ci-landing-3,both,ci,,,,,,,,dbb1d82,9 passed 0 failed on a clean clone in 52 min beside the top's router
2026-12-22-bench-virus,lilypad_phb,bench,,,,,,,,f4377f0,make sim and sim-banks4 12 of 12; virus 97.48/97.38 Gb/s: 972 port verdicts and 20 timeout issues in the 1000-cycle window on one dispatch a cycle; TIMEOUT after the window 102.40/102.40 and two-packet contexts 102.40/102.09 (bench copies); no RTL change
2026-12-22-bench-virus,lilypad_phb,bench,,,,,,,,cceb8b3,virus rewritten: contexts of 16 packets of 64 B and a 224-cell backlog a slice dropped in the window; 102.40/102.40 Gb/s on every slice at 8 and 4 banks; link memory busy 92.9% (8 banks) and 80.1% (4 banks) in a bench copy; make sim and sim-banks4 12 of 12; no RTL change
2026-12-22-top-signoff,lilypad_phb,signoff,-16.4,,-292.9,,0,208091.9,37876,afd8f38,SIGNOFF FAIL: 22 pass; structure and crossings (unlisted; fixed in 66cd040) slack electrical ir fail; levels goals open; 24 slews to 0.620 ns; IR 11.47/7.45% (slice current at strap centres)
2026-12-22-top-signoff,lilypad_phb,timing,-16.4,,-30.8,,,,,1d1ee67,partial run (slack electrical exceptions sdc constrained) after the shift crossing exceptions: the 47 bridge hold misses gone; scan_out[1..3] -30.8 ps shift hold and 24 slews remain
2026-12-22-top-signoff,both,flat,-108.7,-8700.2,-57.3,,,,,afd8f38,make flat-timing: bist_mode from the top's BIST controller to slice SRAM inputs (no arc in the slice's views); insertion 436.4 to 560.3 ps; slice skew 3.1 ps; SLVT 6.4/5.9%
2026-12-22-top-signoff,lilypad_phb,eco,,,,,,,,d70383a,ECO check listed scan_out hold (-29.9 -20.3 -14.9 ps); repair added 46 slew and 69 hold buffers on 233 nets; detailed route redid the whole top (21670 violations at 10%) and was stopped
2026-12-22-slice-tree-route,phb_slice,route,,,,0,0,,37466,ddfcb3e,tree with 2 halfway buffers; 4647 hold buffers; GRT -4.8/+7.5 ps; first detailed route killed for memory at pass 4 (1625); second 0 violations after 7 passes in 87 min; ECO 5 Vt swaps; hold +3.4 setup +18.5 on extracted parasitics; LEF unchanged
2026-12-22-ci-landing,both,ci,,,,,,,,ab829ad,9 passed 0 failed on a clean clone in about 55 min; coverage top 99.44/99.02 slice 99.77/99.74; mutants top 28/30 19/20 slice 29/30 19/20
2026-12-22-slice-tree-route,phb_slice,signoff,17.6,0,3.4,,0,,37466,1e01e33,SIGNOFF PASS: 27 checks; clock slew 40.4 ps TT; power 95.59 mW; IR 0.56/0.87% (estimates)
2026-12-22-bist-select,phb_slice,route,,,,0,0,,36211,6b3b5a3,rebuilt from synthesis with the collars' registered select (merged to one flop); 4877 hold buffers; router 0 after 7 passes in 35 min; ECO sized two SLVT INVx1 slew drivers to INVx2 and routed again to 0
2026-12-22-bist-select,phb_slice,signoff,18.1,,1.5,,0,,36211,6b3b5a3,SIGNOFF PASS: 27 checks (lock n/a in a worktree); slew worst 319.6 ps; clock slew 39.6 ps TT; power 95.41 mW; IR 0.68/0.57% (estimates); util 56.8%; mutants 29/30 20/20
2026-12-22-top-grid,lilypad_phb,place,-47.7,-246.2,-4.2,,,133101.7,36274,aa68a58,new M8/M9 grid; chains end on clk_core with 6 lockup latches; util 64.8%; SLVT 9.6%
2026-12-22-top-grid,lilypad_phb,grt,10.0,,5.0,0,,,,2918680,M2/M3 adjustment 0.5/0.4 overflowed (258) and was dropped; slew sizing 294+108 drivers; 17 two-pin detours
2026-12-22-top-grid,lilypad_phb,route,-17.7,-266.5,-0.3,,0,,,2918680,router 0 violations in 56 min at 14 threads (16322 2891 2442 ... 3 0); partial sign-off: scan_out misses gone, setup -17.7 ps op_addr to counters, hold -0.3 ps; flat timing bist_mode fixed; clock-tree pass 576.0 ps; scan-shift 36 chains
2026-12-22-ci-landing-2,both,ci,,,,,,,,2918680,9 passed 0 failed on a clean clone in 31 min beside the top's router; make sim (collar probes) 12 of 12 on a clean clone of 84deac6
2026-12-22-slice-outline,phb_slice,route,0.7,,8.7,0,0,,,388c9f7,die 181.33 x 179.28 um sized for 15% cell growth; bank channels 10.8 um; 3539 hold buffers; router 0 after 46.9 min at 8 threads; global-route slacks
2026-12-22-slice-outline,phb_slice,signoff,20.5,,0.4,,0,4883.6,36739,8a511dd,SIGNOFF FAIL: 26 pass; electrical fails at FF (10 pins of one 66-load net at up to 321.7 ps); ECO slews to 312 ps (BUFx10 on a 48-load net); util 55.4%; power 95.83 mW; IR 0.57% (estimates)
2026-12-23-top-pieces,lilypad_phb,place,-131.8,-1201.1,-0.8,,,136989.0,36354,388c9f7,378.98 x 568.35 um; slice supply pins in 4224 cut pieces; util 64.4%; SLVT 9.5%; worst scan_out[32] from u_slice3
2026-12-23-top-pieces,lilypad_phb,grt,-133.3,,5.0,0,,,,388c9f7,before repair -262.6 ps on in_tdata[196] to u_slice1 (2260 ps slew); 344 drivers sized for slew; 23 two-pin detours
2026-12-23-top-pieces,lilypad_phb,route,-208.0,,-5.7,0,0,,,388c9f7,router 0 in 90.6 min at 14 threads beside CI; slacks on the ECO check's extraction; repair_timing Vt swaps crashed (Signal 11 in grt addDirtyNet)
2026-12-23-ci-landing,both,ci,,,,,,,,2b134bb,10 passed 0 failed on a clean clone beside the top's router
2026-12-23-slice-eco,phb_slice,eco,20.5,,0.29,0,0,,36739,10e1ed7,7 Vt swaps 2 size-ups 1 port hold buffer; reroute 0 violations in 60.7 min at 8 threads; sign-off fails slew at SS (8 pins 323.7 ps on a BUFx2 net)
2026-12-23-top-crossings,lilypad_phb,place,-14.5,-15.4,7.2,,,136944.3,35547,19f576e,ideal clocks; 64 fixed buffers on wires across a slice; SLVT 6.2%
2026-12-23-top-crossings,lilypad_phb,grt,10.4,,9.7,0,,,,19f576e,before repair -40.6 ps into the directory; 329 and 85 drivers sized for slew; 2185 hold buffers at the tree
2026-12-23-top-crossings,lilypad_phb,route,-2.4,,-17.9,0,0,,,19f576e,router 0 in 66 min at 14 threads; slacks on the ECO check's extraction with resistive vias
2026-12-23-top-crossings,lilypad_phb,signoff,-2.4,-2.4,-15.1,0,0,,39112,cb70793,173 Vt swaps; 22 groups pass; DRC passes alone; slack fails; 67 slew pins; IR 1.09/0.83% (estimates)
2026-12-23-ci-landing,both,ci,,,,,,,,cb70793,10 passed 0 failed on a clean clone
2026-12-23-port-buffers,phb_slice,signoff,20.5,,0.5,,0,,,96accb5,ECO slew target 290 ps; 9 drivers sized; SIGNOFF PASS 27 checks
2026-12-23-port-buffers,lilypad_phb,eco_check,5.2,,3.8,0,0,,,96accb5,774 port buffers; GRT +19.7/+10.0 ps; 782 hold buffers; 118 Vt swaps; 101 drivers over slew limit on own extraction; sign-off not run at landing
2026-12-23-top-repeaters,lilypad_phb,eco_check,5.5,,3.2,0,0,,,0720320,two repeater rounds: 274 then 19 repeaters and 2 split nets; 1 clock pin moved; router 0 violations; 0 drivers over slew limit
2026-12-23-top-repeaters,lilypad_phb,signoff,5.5,,2.7,0,0,,,0720320,SIGNOFF PASS 29 checks (--record); flat-timing own check -26.1 ps setup at SS; IR 1.089/0.831% (estimates)
2026-12-23-clean-rebuild,phb_slice,signoff,24.7,,0.5,,0,32509.2,36739,00d8fae,rebuilt from an empty build/; SIGNOFF PASS 28 checks (--record); same layout and slacks as recorded; 11 Vt swaps 9 size-ups 1 port hold buffer; power 103.29 mW over the virus window; IR 0.568% (estimates)
2026-12-23-clean-rebuild,lilypad_phb,place,-66.8,-358.3,9.7,,,137084.5,37306,00d8fae,ideal clocks; 733 port buffers; 676 repeater stations on 675 nets; placement repair 265 buffers in 87 nets; worst u_verdict.queue_count to a directory SRAM enable
2026-12-23-clean-rebuild,lilypad_phb,grt,20.1,,10.0,0,,,,00d8fae,before repair -68.5 ps; 133 cells resized (108 Vt); 2129 hold buffers at the tree and 860 at global route; resistance-aware layers left M4 to M7 at 6% or less
2026-12-23-clean-rebuild,lilypad_phb,route,,,,0,0,,,00d8fae,router 0 violations after 5 passes (16224 3330 2711 104 0) in 57.7 min at 14 threads beside the function group and the mutant proofs; ECO not yet run
2026-12-23-clean-rebuild,lilypad_phb,eco_check,13.6,,7.2,0,0,,,dbda944,two repeater rounds: 25 then 6 repeaters and 2 split nets; 4 Vt swaps; router 0 violations after each (51 and 55 min at 14 threads)
2026-12-23-clean-rebuild,lilypad_phb,signoff,13.6,,7.2,0,0,215396,,72a4918,28 checks pass (--record); levels fails because RTL ae8757b changed the slice's bench during the run; 450.92 mW; IR 1.109/0.843% (estimates); flat-timing own check -5.1 ps setup at SS from vd_valid
2026-12-24-models,both,model,,,,,,,,e89e075,make model passes: directory 1605037 states 105 s; liveness 15792 states 2 s; slice_pipeline 237817 states 60 s; make model-bad-input: copies without R2 R8 R3 fixes stop on their assertions
2026-12-23-clean-rebuild,phb_slice,signoff,24.7,,0.5,,0,32509.2,36739,69f8eea,SIGNOFF PASS 28 checks (--record) again with the bench and RTL of ae8757b; same figures
2026-12-23-clean-rebuild,lilypad_phb,grt,20.8,,10.0,0,,,,ae8757b,top rebuilt from RTL ae8757b in a clean clone: before repair -37.3 ps; 23 tree buffers and 2100 hold buffers at the tree, 645 at global route; flat func SS session on the tree database +37.7 ps at vd_valid
2026-12-24-bench-backlog48,lilypad_phb,rtl bench,,,,,,,,27c5c9b,backlog48 and bist_edges added; on RTL ae8757b backlog48 fails (72 beats in 78 cycles) at 8 and 4 banks; on bec56ae make sim and sim-banks4 14 of 14, then 12 of 12 with both tests carried by the workload and bist runs (sign-off takes at most 12 runs); mbist_done 2578 cycles after the edge
2026-12-24-relayout,phb_slice,cts,,,,,,,,198b9a6,SLVT clock buffers; sinks 145 to 209 ps from the slice pin at SS with the derate on placement parasitics (mean 188)
2026-12-24-relayout,phb_slice,grt,3.0,,8.0,0,,,,198b9a6,292 hold buffers at global route
2026-12-24-relayout,phb_slice,route,,,,0,0,,,198b9a6,router 0 violations after 8 passes in 42.8 min at 8 threads
2026-12-24-relayout,phb_slice,eco,25.6,,0.04,0,0,30079.5,36427,ceaa0af,11 Vt swaps 8 drive steps 3 nets split; router 0 in 47.8 min; flow's final report
2026-12-24-relayout,phb_slice,signoff,23.8,,3.4,,0,32900.9,36427,94ceec5,27 checks pass; clocks fails: TT clock slew 101.42 ps on one drop-run leaf (limit 60); 104.18 mW; IR 0.710% (estimates)
2026-12-24-relayout,lilypad_phb,place,-63.5,-552.3,8.6,,,138637.2,37126,bec56ae,ideal clocks; SLVT 5.4%
2026-12-24-relayout,lilypad_phb,grt,,,,144,,,,bec56ae,failed GRT-0116: 53 on M6 and 89 on M7 where about 40 counter clock gates meet with tree nets held to M6 and M7
2026-12-24-relayout,lilypad_phb,grt,21.0,,10.0,0,,,,3e43812,tree nets on M4 to M7; before repair -44.8 ps; 322 hold buffers; slice pins 220.8 ps at SS on placement parasitics
2026-12-24-relayout,lilypad_phb,route,,,,0,0,,,3e43812,router 0 violations in 68.4 min at 14 threads; ECO not finished
2026-12-25-clock-leaves,phb_slice,eco,,,,0,0,,,208fa55,round 1 on the route of 2026-12-24-relayout: 11 Vt swaps 8 drive steps 3 nets split; 18 clock pins over 45 ps at TT behind 5 clock buffers; router 0 in 40.2 min
2026-12-25-clock-leaves,phb_slice,eco,25.2,,,0,0,,,4dcf1ef,round 2: 5 Vt swaps (4 slew and 1 hold) and no routing; slice views unchanged; flow's final report
2026-12-25-clock-leaves,phb_slice,signoff,26.0,,1.5,,0,32900.9,36432,8c28089,SIGNOFF PASS 28 checks; TT clock slew 36.3 ps; 104.18 mW; IR 0.711% (estimates); first attempt after round 1 alone failed hold by 7.1 ps at FF on one scan path
2026-12-25-bench-walker-hold,lilypad_phb,rtl bench,,,,,,,,1106d95,walk_hold in actions on every slice and duplex48 in workload; make sim and sim-banks4 12 of 12; duplex48 1200 beats in and 1200 out in 1200 cycles (960 out on ae8757b); walk_hold fails on a copy with top mutant 4 in slice 2; top function group: mutants 28 of 30 and 19 of 20 with 4 caught by actions; coverage 99.32% and 98.72%
2026-12-25-clock-leaves,lilypad_phb,grt,21.0,,10.0,0,,,,af66f75,from the clock tree on the mended slice's views (unchanged bytes); 1794 hold buffers at the tree and 328 at global route; top registers 441.2 to 493.5 ps at SS
2026-12-25-clock-leaves,lilypad_phb,route,,,,0,0,,,af66f75,router 0 violations in 68.1 min at 14 threads
2026-12-25-clock-leaves,lilypad_phb,eco,15.5,,7.2,0,0,,,c15235a,round 1: 30 nets over 300 ps; 37 repeaters; 29 nets routed again to 0; 3 Vt swaps; ECO's own timing
2026-12-25-clock-leaves,lilypad_phb,eco,,,,0,181,,,c15235a,round 2: 8 repeaters; router stopped on DRT-1231 at a verdict queue flop; the retry without that net's wires left 181 violations (179 metal spacing on M1 and M2)
2026-12-25-rebuild,phb_slice,route,,,,0,0,,,e959e1f,from an empty build/ on a new machine; router 0 violations in 51.5 min at 8 threads beside the top's placement and the landing checks
2026-12-25-rebuild,phb_slice,eco,26.0,,1.5,0,0,,,e959e1f,as in 2026-12-25-clock-leaves: round 1 18 clock pins over 45 ps at TT (worst 100.6) and router 0 in 51.6 min; round 2 5 Vt swaps; ECO's own timing
2026-12-25-rebuild,phb_slice,signoff,26.0,,1.5,,0,32900.9,36432,dab185a,SIGNOFF PASS 28 checks with --record; runs/signoff.csv unchanged; IR maps byte for byte as committed (estimates)
2026-12-25-rebuild,lilypad_phb,place,-63.5,-552.3,8.6,,,138637.2,37126,e959e1f,on the placed slice's abstract; as in 2026-12-24-relayout
2026-12-25-rebuild,lilypad_phb,grt,21.0,,10.0,0,,,,e959e1f,-44.8 ps before repair; as in 2026-12-25-clock-leaves
2026-12-25-rebuild,lilypad_phb,route,,,,0,0,,,e959e1f,router 0 violations in 82.9 min at 14 threads beside the slice's sign-off
2026-12-25-rebuild,lilypad_phb,eco,15.5,,7.2,0,0,,,5635906,round 1 as in 2026-12-25-clock-leaves: 30 nets over 300 ps; 37 repeaters; 29 nets routed again from 991 to 0 in 42.0 min; 3 Vt swaps; ECO's own timing
2026-12-25-rebuild,lilypad_phb,eco,14.7,,7.2,0,0,,,bd0077b,round 2 resumed from its starting database: 8 repeaters and 1 split net; router stopped on DRT-1231 after 566 and 185; the attempt with that net's wires off routed 581 185 188 0 in 39.6 min at 14 threads; 0 Vt swaps; ECO's own timing
2026-12-25-rebuild,lilypad_phb,flat,14.7,,1.5,,,,,bd0077b,make flat-timing passes func/shift/mbist at SS/TT/FF; make clock-tree 525.1 ps at SS with the derates; interface margins as in 2026-12-25-clock-leaves (estimates)
2026-12-25-rebuild,lilypad_phb,signoff,14.7,,7.2,,0,215396,40628,bd0077b,SIGNOFF PASS 29 checks with --record; 454.45 mW; IR 1.110/0.840% (ir-maps) and 1.046/0.799% (ir-top) (estimates); clock slew 40.6 ps at TT; SLVT 5.4%
