run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
001_partition_synthesis,iotlb_partition,synthesis,,,,,,5194,CONTEXTS 16: 40793 cells; 32: 49656; 64: 70431
003_partition_first_placement/a,iotlb_partition,placement,-97.0,-187.9,-7.9,,,6635,CONTEXTS 32 without repair
003_partition_first_placement/b,iotlb_partition,placement,1.1,0,-7.7,,,6635,CONTEXTS 32 with setup repair
003_partition_first_placement/c,iotlb_partition,placement,-3.1,-5.3,-11.5,,,6827,RTL of 23:28 at CONTEXTS 32
004_partition_placement/a,iotlb_partition,placement,31.9,0,-12.3,,,5531,CONTEXTS 16
004_partition_placement/b,iotlb_partition,placement,16.8,0,-12.1,,,5605,skid buffers flattened
004_partition_placement/c,iotlb_partition,placement,1.6,0,-10.6,,,5607,root-port pins spread; 40101 cells
002_top_stub_placement,timmins_iotlb,placement,5.9,0,11.6,0,,2817,partition stand-in; 23926 cells
007_top_abstract_placement/a,timmins_iotlb,placement,-591.4,-2687,,,,,scan_en timed at 1.111 ns
007_top_abstract_placement/b,timmins_iotlb,placement,-42.5,-5073,,,,,IOMMU stage loop across 400 um
007_top_abstract_placement/c,timmins_iotlb,placement,34.3,0,45.8,0,,2891,IOMMU stages midway; 24002 cells
007_top_abstract_placement/d,timmins_iotlb,placement,72.4,0,45.4,0,,2931,abstract of 02:55; 24308 cells
008_top_stock_clock_tree,timmins_iotlb,clock tree,-116.3,-87107,-181.3,,,,stock tree: partition clock pins 489 to 654 ps
005_partition_clock_tree/a,iotlb_partition,clock tree,-110.3,-215.6,-91.4,,,,macros on leaf nets; stopped before repair
005_partition_clock_tree/b,iotlb_partition,clock tree,0.0,0,8.6,,,5995,own macro buffers; 43557 cells; 2151 hold buffers
006_partition_global_route/a,iotlb_partition,global route,,,,1674,,5995,completion FIFO gathered; stopped at iteration 26
006_partition_global_route/b,iotlb_partition,placement,14.1,0,-10.8,,,5623,FIFO spread; FF hold before repair
006_partition_global_route/c,iotlb_partition,clock tree,3.6,0,9.4,,,6033,43858 cells; insertion 310.5 ps; skew 69.8 ps
006_partition_global_route/d,iotlb_partition,global route,3.9,0,9.9,0,,6058,44144 cells
009_partition_detailed_route,iotlb_partition,detailed route,,,,0,,6058,DRT-0255 at the way-3 macros; rerun with way 3 moved west in progress
010_partition_signoff_unrouted,iotlb_partition,signoff,,,,,0,6058,SIGNOFF FAIL on the unrouted database; 44904 nets open
011_partition_names_and_pin_tracks,iotlb_partition,detailed route,,,,0,,6058,run-009 database: DRT-0255 at ways 0 to 2; macro pins found off the M4 tracks
012_partition_full_pass/a,iotlb_partition,global route,-44.9,,-178.9,0,,,new netlist; logic in the band; 22 extra iterations; stopped
012_partition_full_pass/b,iotlb_partition,placement,16.0,0,15.5,,,,band blocked during global placement
012_partition_full_pass/c,iotlb_partition,clock tree,4.5,0,9.9,,,,insertion 295.1 ps; skew 77.1 ps
012_partition_full_pass/d,iotlb_partition,global route,1.0,0,10.0,0,,,2 extra iterations
012_partition_full_pass/e,iotlb_partition,final,-38.7,-459.8,1.9,0,0,5871,42911 cells; 0 router violations; SIGNOFF FAIL: structure slack electrical
013_partition_eco,iotlb_partition,ECO,,,,,,,DRT-1231 in the third routing iteration twice (neighbours rerouted the second time); no database written
014_top_trunk_scan_route/a,timmins_iotlb,final,0.4,0,2.3,0,0,,interim partition views; pins 295.0 to 306.4 ps; superseded by new partition pins
014_top_trunk_scan_route/b,timmins_iotlb,global route,2.6,0,10.1,0,,,routed partition views; pins 262.1 to 265.6 ps
014_top_trunk_scan_route/c,timmins_iotlb,final,2.6,0,-1.3,0,0,,28697 cells; sign-off: structure crossings gatesim grid electrical slack failed
015_flat_timing,timmins_iotlb,flat timing,-38.7,-3678.7,-8.2,,,,insertion 527.7 ps; skew 91.4 ps; pins 245.0 to 261.4 ps
016_top_signoff_random_start,timmins_iotlb,final,2.6,0,-8.3,0,,,sign-off stopped by the out-of-memory killer at DRC; gatesim (bench fault) slack electrical open; grid passes
017_partition_eco,iotlb_partition,final,4.1,0,2.9,,0,5879.6,ECO on run 012; 42994 cells; SIGNOFF PASS
019_flat_timing_after_eco,timmins_iotlb,flat timing,2.6,0,-2.0,,,,both ECO variants; insertion 528.9 ps; skew 92.0 ps; pins 245.0 to 261.4 ps; hold misses on root-port inputs only
018_top_eco_signoff,timmins_iotlb,final,10.7,0,1.9,0,40,3665.9,ECO on run 014 with the supply fix; 28837 cells; sign-off FAIL: ir 4.86% and drc M6.W.3/M7.W.3 on the trunk; 3 slew pins open
020_partition_rebudget_eco,iotlb_partition,final,2.8,0,3.2,,0,5888.4,second ECO round after the rebudget (rp_ input hold 16 to 6 ps); 120 hold buffers; 43114 cells; SIGNOFF PASS
021_top_ir_pin_model,timmins_iotlb,floorplan what-if,,,,,,,partition current at the middle of whole M6 pin straps: 4.86%/4.66%; pins cut at the M5 straps: 0.37%/0.40%
022_top_rebuild_eco_signoff,timmins_iotlb,final,10.6,0,6.4,0,0,3610.1,rebuilt on eco2 views with 3x trunk rule and cut supply pins; IR 0.87%/0.90%; DRC clean; 3 slew pins open; SIGNOFF FAIL only on stale pending rows
023_flat_timing_after_rebudget,timmins_iotlb,flat timing,2.8,0,-4.8,,,,after the rebudget; hold misses on rp_cpl_ready of 4 instances (11 endpoints); pins 244.7 to 265.4 ps (spread 20.7)
024_mutant_tests,both,bench,,,,,,,walk_tags test catches top mutants 1 and 106; bench random-start key traced to an emptied queue; top mutants 29/30 and 19/20
025_view_checks_and_trunk,timmins_iotlb,diagnosis,,,,,,,view check arcs 16.8 ps short (no derate and ideal clock edge); views corrected; trunk swaps judged in sessions (pins 22.0 to 8.0 ps at SS)
026_top_trunk_and_port_eco,timmins_iotlb,ECO eco2 and eco3,11.5,0,-10.2,,0,3615.8,eco2 trunk swaps and 9 hold buffers (DRT 31 min); eco3 SLVT port buffers on rp_cpl_ready and 15 slew buffers; 47 nets rerouted; hold is the top's views at FF
027_flat_timing_after_trunk_balance,timmins_iotlb,flat timing,-3.7,-5.2,3.7,,,,round eco2: pins 8.3 ps apart at SS; setup misses on rp_cpl_ready of 3 instances
028_flat_timing_after_port_eco,timmins_iotlb,flat timing,2.3,0,3.7,,,,recorded with run 027; round eco3: PASS in both modes at SS and FF in all eight instances; insertion 523.2 ps; skew 80.6 ps
029_top_signoff_eco3,timmins_iotlb,final (checks subset),11.1,0,-7.5,,,3615.8,slack FAIL on hold at FF on the views (46 port inputs); electrical clocks corners placement lvs grid macros ir (0.87%/0.89%) routing pass; DRC not run
030_top_register_clock,timmins_iotlb,lab on eco3,,,,,,,top registers' mean 486.5/311.2 ps at SS/FF against 488.8/322.8 over all; SLVT register trees and tap-chain delay cells give 489.2/321.1 and rp_cpl_ready hold +2.7 ps on the views before routing
031_flat_timing_after_register_clock,timmins_iotlb,flat timing,2.2,0,2.2,,,,round eco4 on partition eco2: PASS in both modes at SS and FF in all eight instances; partitions hold +3.7 ps; top's own registers 1.4/3.3 ps before all registers' mean at SS/FF
032_top_eco4_signoff,timmins_iotlb,ECO eco4 and final,9.7,0,2.0,,0,3615.8,369 register-tree buffers to SLVT and 14 delay cells in the tap chains (DRT 20 min); SIGNOFF FAIL on routing only: 4 M6 spacing markers between rerouted tap nets and the trunk; slack electrical clocks drc lvs ir (0.95%/0.98%) pass
033_mutant_latency_tests,timmins_iotlb,function,,,,,,,walk_latency and walk_order tests fail on top mutants 101 and 20 and pass on the design; walk latencies and the order around an invalidation stated in the interface
034_top_eco5_signoff,timmins_iotlb,ECO eco5 and final,10.6,0,1.4,,0,3615.8,"three tap nets rerouted under a 96 nm-spacing rule (DRT 34 min); SIGNOFF PASS with pending empty; mutants 30/30 and 20/20; IR 0.95%/0.98%; flat PASS (setup +2.8 ps, hold +2.1 ps top, +3.7 ps partitions)"
035_partition_signoff_limits,iotlb_partition,final,2.8,0,3.2,,0,,eco2 signed off again against the present limits with the die-area goal (22748 of at most 22750 um2): SIGNOFF PASS
036_top_folded_build_trial,timmins_iotlb,tree and global route trials,,,,,,,"SLVT register trees, SLVT cpl_ready port buffers and triple trunk spacing in the build; triple spacing overflowed GRT (3 edges); double spacing clean; trunk balance judged on run 022's base: spread 22.0 to 4.2 ps at SS"
037_signoff_rehearsal,both,rehearsal,,,,,,,"clean clone of b5b4ea7: partition flow 67 min, ECO 47 min, top build 75 min; clean synthesis gives a different partition netlist with 110.6 ps routed skew; top base pins 256 to 296 ps at SS; ECO and side trials lost with a machine restart"
038_release_run/partition,iotlb_partition,make signoff: base and ECO round final,12.1,0,6.7,,0,5959.6,"clean clone of a1becf0; clock balance 125.7 to 61.3 ps at the tree, 62.1 ps routed; SIGNOFF PASS under --release; IR 0.62%/0.57%; mutants 29/30 and 20/20"
038_release_run/top_round,timmins_iotlb,make signoff: base and ECO round,11.3,0,3.8,0,0,,"trunk balance 19.5 to 7.1 ps at SS; 644 slew buffers, every net rerouted; sign-off --release FAIL on electrical (4 pins, 357.8 ps worst) and stopped; flat PASS (setup +0.5, hold +4.6)"
038_release_run/top_final,timmins_iotlb,post-route stage (d941feb) and sign-off,5.0,0,4.7,,0,,"2 resized and 13 buffers, 17 nets rerouted; sign-off --release FAIL on record only (wire length 3% under eco5's record), 29 checks passed, IR 1.07%/0.87%; record renewed; flat PASS (setup +0.5 ps, hold +4.7 ps)"
039_release_run/partition_round,iotlb_partition,make signoff: base and ECO round final (c65e250),-0.17,-0.17,7.2,,0,5960.9,"clean clone of c65e250; routed setup -0.17 ps against +12.1 in run 038 from the same placement and guides (detailed routing differs in 20749 of 45202 nets); sign-off --release FAIL on slack only, 28 checks passed"
039_release_run/partition_final,iotlb_partition,post-route stage (38dbf74) and sign-off,12.4,0,7.2,,0,5960.9,"16 LVT cells swapped to SLVT, no wire changed; sign-off --release SIGNOFF PASS (29 checks) on a copy with the same DEF; scan and reset pass"
039_release_run/top_final,timmins_iotlb,ECO round and post-route stage; sign-off at 38dbf74,4.5,0,5.0,0,0,3616.7,"trunk balance 12.8 to 4.1 ps at SS before the round's reroute, 10.6 ps in flat timing; sign-off --release FAIL on levels (no partition run had judged the swapped GDS in that folder) and record (power 11.2 mW: partitions' power not counted); 28 checks passed; flat FAIL setup -1.8 ps (rp7/rp3_cpl_ready)"
039_release_run/flat_935e3b4,both,post-route stage with the 20 ps port margin; flat timing,8.5,0,5.0,,,,"19 swaps in the partition; flat PASS in both modes at SS and FF, all eight instances; partition sign-off --release SIGNOFF PASS (setup +17.4 ps, hold +7.2 ps)"
040_release_run/partition_final,iotlb_partition,"make signoff: base, ECO round and post-route stage final (979b30f)",18.1,0,7.9,,0,5959.9,"clean clone of 979b30f; routed round -0.63 ps, 5 LVT cells swapped to SLVT (2 under 5 ps, 3 on rp_cpl_ready under the 20 ps port margin) to +18.11 ps; sign-off --release SIGNOFF PASS (29 checks); scan and reset pass"
040_release_run/top_final,timmins_iotlb,"make signoff: base, ECO round eco and post-route stage final (979b30f)",16.4,0,2.2,0,0,3580.3,"trunk spread 8.0 ps at SS after the round's balance, 13.1 ps in flat timing; post-route stage left wire19131/A at 353.0 ps (a BUFx2 beside its driver, timed without wire); sign-off --release FAIL on electrical (that pin) and routing (clknet_0_clktap_1_net 64 nm from clktrunk_root_net on M6); 28 checks passed"
040_release_run/flat,both,make flat-timing in make signoff (979b30f),7.1,0,2.2,,,,"flat PASS in both modes at SS and FF, all eight instances; worst setup rp2_cpl_ready into u_partition2's completion FIFO clock gate; budget record written"
041_release_run/partition_final,iotlb_partition,"make signoff: base, ECO round and post-route stage final (864a41b)",11.6,0,7.6,,0,5959.6,"clean clone of 864a41b; round -1.4 to +13.2 ps before routing; routed round +3.11 ps, 5 LVT cells swapped to SLVT to +11.56 ps; sign-off --release SIGNOFF PASS (29 checks); scan and reset pass"
041_release_run/top_final,timmins_iotlb,"make signoff: base, ECO round eco and post-route stage final, one pass (864a41b)",13.7,0,5.3,0,0,3592.3,"22 tree-builder rule nets routed at 96 nm spacing on M6/M7 in the round; no tap net marker; post-route first pass clean, no second pass; sign-off --release FAIL on routing only: clktrunk_entry_net and clktrunk_root_net 57.7 nm corner to corner on M6 at the root buffer (the round's router rerouted the root net's west end); 29 checks passed, electrical among them"
041_release_run/flat,both,make flat-timing in make signoff (864a41b),4.3,0,5.1,,,,"flat PASS in both modes at SS and FF, all eight instances; worst setup 4.3 ps across the levels into u_partition6; trunk pins 240.8 to 256.1 ps at SS (spread 15.3); budget record written"
042_trunk_hold/release_stopped,both,"make signoff of 6476225 (trunk wires FIXED in the top ECOs), stopped",,,,,,,"clean clone; stopped after 64 min in the partition's final report once the FIXED trial showed the root net rerouted"
042_trunk_hold/top_round_fixed,timmins_iotlb,"top ECO round ecot on run 041's build, trunk wires FIXED (6476225, 8 threads)",17.29,0,,,0,,"flow report; router counts as run 041's round; clktrunk_root_net rerouted exactly as in run 041 (same DEF), entry net kept; not signed off"
042_trunk_hold/top_round_held,timmins_iotlb,"top ECO round ecot2 on run 041's build, trunk held as special nets (5aba41f, 12 threads)",15.71,0,,,0,,"flow report; 3 trunk nets held and unchanged; 2 slew pins open as in run 041's round; sign-off routing PASS (0 violations)"
042_trunk_hold/top_post_changed,timmins_iotlb,"post-route stage from ecot2, changed nets only (5aba41f held, c9decc8 not held)",,,,,,,"both stopped on DRT-1231: no access point for a scan-enable pin in the arbiter, 30 um from the trunk"
042_trunk_hold/top_post_all,timmins_iotlb,"post-route stage finalt2 from ecot2, every net routed again, trunk held (6238ea9)",14.4,0,2.6,,0,,"9 trunk nets held and unchanged; one pass; sign-off routing, slack and electrical PASS (setup SS, hold FF); other checks not run"
043_release_run/partition_final,iotlb_partition,"make signoff: base, ECO round and post-route stage final (fc9ee7e)",9.7,0,7.5,,0,5958.8,"clean clone of fc9ee7e, nothing beside it; round -0.3 to +10.1 ps before routing; routed round +9.74 ps, 3 LVT cells on rp_ paths swapped to SLVT; sign-off --release SIGNOFF PASS (29 checks); scan and reset pass"
043_release_run/top_final,timmins_iotlb,"make signoff: base, ECO round eco and post-route stage final, one pass (fc9ee7e)",16.74,0,,0,,3644.3,"flow report of final; trunk's kept nets held as special nets, 5 in the round and 9 in the post-route stage, all unchanged; 0 router violations; sign-off --release stopped without a verdict after 55 min: 16 checks passed, routing/slack/electrical/ir/drc not ended"
043_release_run/flat,both,make flat-timing in make signoff (fc9ee7e),8.7,0,2.8,,,,"flat PASS in both modes at SS and FF, all eight instances; worst setup 8.7 ps at SS in u_partition2, hold 2.8 ps at FF across the levels in u_partition2; trunk pins 246.9 to 259.0 ps at SS (spread 12.0); budget record written"
044_release_run/partition_base,iotlb_partition,"make signoff step 1: synthesis to GDS, base, 14 threads (76894a5)",,,,,,,"clean clone of 76894a5; 4,479 s (detailed routing 35 min 15 s against 47 min 37 s at 8 threads in run 043); views 204 s; make handoff-views-check PASS on these views"
044_release_run/partition_final,iotlb_partition,"ECO round and post-route stage final, by hand after the OOM kill (76894a5)",5.89,0,7.79,,,,"first ECO round killed by the kernel's OOM killer (18.4 GB) with a CI trial beside step 2; rerun by hand: round -9.2 to +13.5 ps before routing; routed +5.89 ps, 3 LVT cells swapped to SLVT; not signed off (machine shut down in step 3)"
044_release_run/top_base,timmins_iotlb,"make signoff step 2: top base to GDS (76894a5)",,,,,,,"top placement 1,059 s, tree 182 s, global route 385 s, detailed route 3,373 s, final 363 s; step 3 lost with the machine"
045_release_run/partition_final,iotlb_partition,"make signoff: base, ECO round and post-route stage final (3e07f1f; step 4 at fa36359)",8.8,0,7.0,,0,5957.6,"clean clone on a new machine; round -16.5 to +10.3 ps before routing; routed +3.89 ps, 4 LVT cells swapped to SLVT to +8.79 ps; sign-off --release SIGNOFF PASS (29 checks); scan and reset pass"
045_release_run/top_final,timmins_iotlb,"make signoff: base, ECO round eco and post-route stage final, one pass (3e07f1f; step 4 at fa36359)",22.3,0,5.1,0,0,,"trunk pins 252.2 to 253.8 ps at SS after the round's balance; 4 and then 9 kept trunk nets held and unchanged; sign-off --release SIGNOFF PASS (30 checks), IR 1.10%, 0 DRC; release 1.0"
045_release_run/flat,both,make flat-timing in make signoff (fa36359),8.7,0,5.1,,,,"flat PASS in both modes at SS and FF, all eight instances; cross-level setup 13.0 ps and hold 10.4 ps; trunk pins 241.0 to 242.5 ps at SS (spread 1.5); budget record written; make signoff 5 h 43 min"
046_trial_run/partition_final,iotlb_partition,"make signoff trial: base, ECO round and post-route stage final (cfe358e; the changes since release 1.0)",8.9,0,6.5,,0,5868.9,"step 1 at 10 threads; round killed once by the OOM killer and run again by hand; round +11.0 ps before routing, -60.5 ps routed, 453 LVT cells swapped to SLVT to +8.86 ps; sign-off --release FAIL: electrical (u_lookup/net9320, 85 loads, 344 ps at SS) and the stale reset_ready test; 24 checks passed, 43,141 placed cells, IR 0.60%"
046_trial_run/top_base,timmins_iotlb,"make signoff trial step 2: top base to GDS with clock gates (82c3f42)",17.5,0,,,,,"hold +7.0 ps at global route; 48 clock gates; clk registers 43.9 ps apart at SS after the tree; trial sign-off without bench, mutants and DRC failed structure, equiv and rtl on a cloned tap buffer cut off by the chain trim (mended in 412b8da); ECO round killed by the OOM killer, not run again"
046_trial_run/partition_split,iotlb_partition,"ECO round with the load split (578998e) and post-route stage with slew swaps (0804d68) on run 046's base",20.2,0,5.9,,,,"five nets split; routed +13.84 ps at SS on sign-off's extraction; 3 setup swaps and 1 slew swap; sign-off --only layout and timing checks: electrical, slack, equiv, lvs, drc, routing, clocks PASS (12 checks); not signed off in full"
047_signoff_run/partition_final,iotlb_partition,"make signoff: base, ECO round and post-route stage final (45f6266, moved to b3be08b in step 1)",7.9,0,7.3,,0,,"sign-off --release SIGNOFF PASS (29 checks); IR 0.60%; 43,145 placed cells; 6 SLVT swaps"
047_signoff_run/top_final,timmins_iotlb,"make signoff: base, ECO round eco and post-route stage final, one pass (b3be08b)",3.9,0,3.2,0,0,,"sign-off --release SIGNOFF FAIL: slack (shift mode, scan_en into u_apb_slave clock gates, -1.58 ns at SS) and record; 28 checks passed; IR 1.10%; 23,292 placed cells"
047_signoff_run/flat,both,make flat-timing in make signoff (b3be08b),-6.7,0,1.1,,,,"flat FAIL: func SS setup -6.7 ps on rp1/rp5_cpl_ready into the completion FIFO clock gate; shift SS -1,583.6 ps on scan_en; partition pins spread 14.3 ps at SS; budget record and macro check not run"
049_signoff_stages/top_final,timmins_iotlb,"post-route stage final on run 047's round eco, hold buffers off rp1/rp5_cpl_ready and rp3's to SLVT (3d91fb3), one pass",13.7,0,2.9,0,0,3233,"sign-off --release SIGNOFF PASS (30 checks); IR 1.10%; 23,290 placed cells; mutants 28 of 30 (two equivalence proofs stopped by the out-of-memory killer)"
049_signoff_stages/flat,both,make flat-timing on run 047's partition and run 049's top (3d91fb3),4.2,0,1.1,,,,"flat PASS both modes, SS and FF, eight instances; rp3_cpl_ready +4.2 ps at SS; partition pins spread 14.2 ps at SS; budget record met; macro path check FAIL (setup estimate -6.4 ps at SS into the SRAMs)"
