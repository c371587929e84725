run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cells,note
001_flow_checks,none,detail_place,,,,,not routed,,,placeholder netlist with the block's ports and macros; the flow's stops and the placement check each seen to fail once
002_first_synthesis,7650da0,synthesis,,,,,,,43083,17381 registers; 47 clock gates; LANES=2 refused
003_first_placement,7650da0 with uncommitted unit edits,detail_place,-0.419,-0.463,0.433,0% over 100%,not routed,5628035,60470,scan_en to scan_out paths of the flow mode
003_first_placement,7650da0,detail_place,0.441,0.000,0.332,0% over 100% (tightest 107%),not routed,5628035,60919,scan outputs gated at their pins; registers held inside the clock reach; second repair
004_first_route,2fc725e,route,0.652,0.000,0.146,0 (22 edges over the adjusted capacity with free tracks),5 (npc.2),5616400,64423,first tree and route; sign-off slack at ss and ff; clock insertion 3.87 ns at ss over the 3.2 ns limit; bench not yet in design.json
005_signoff_layout,2fc725e,route,0.527,0.000,0.132,0 (31 edges over the adjusted capacity with free tracks),0,5616430,62713,leaves of 64 pins and padded conb_1 and and2_0; sign-off fails only mutants (80% against 85%); clock insertion 3.598 ns at ss over the 3.2 ns limit
006_hand_clock_tree,2fc725e,route,0.451,0.000,0.127,0 (edges over the adjusted capacity with free tracks),not run,5616430,63546,hand-built six-level tree: clock insertion 2.599 ns at ss; sign-off stopped on same-named tree cells and nets then failed clock-pin slew at tt (2139 pins over 150 ps)
007_clock_slew,2fc725e,route,0.475,0.000,0.139,0 (15 edges over the adjusted capacity with free tracks),0,5616430,66128,gate copies of 8 within 60 um; ring gate in the ring tree; tie cells per load; clock insertion 2.627 ns skew 0.603 ns at ss; SIGNOFF PASS; own checks pass
008_two_lanes,e4c1859 LANES=2,detail_place,0.666,0.000,0.483,not routed,not routed,5583795,58851,two-lane trial: 41677 cells synthesized (43042 at four lanes); tile interval 580 and stack overhead 1215 in the bench; LANES stays 4
009_resignoff,e4c1859,route,0.475,0.000,0.139,0 (15 edges over the adjusted capacity with free tracks),0,5616430,66128,layout of run 007 unchanged (same netlist and databases); SIGNOFF PASS with 30 checks on the new RTL; own checks pass
010_revb,e4c1859 with eco/co1 and eco/co2,route,0.473,0.000,0.127,0 (incremental routes of the changes),0,5616430,66454,"CO-1 203 cells and CO-2 120 cells added on Rev A's routed database, none moved; SIGNOFF PASS with 30 checks; Rev B own checks pass"
011_clean_rebuild,e4c1859 (bench of 7de8a08),route,0.475,0.000,0.139,0 (15 edges over the adjusted capacity with free tracks),0,5616430,66128,make signoff in a fresh clone: layouts of runs 007 and 010 byte for byte; SIGNOFF PASS for Rev A (29 checks) and Rev B (30); lock passed apart; Rev B setup +0.473 hold +0.127
012_views_optimism,e4c1859 (check of 76a13cf),route,,,,,,,,views check tightened to 10 ps of optimism: failed on the old check's budgets (0.191 ns at ss); with the budgets counted early and late as the constraints count them the models of both revisions read at most 0.001 ns optimistic
013_release,ee330ab (release 1.0),route,0.475,0.000,0.139,0 (15 edges over the adjusted capacity with free tracks),0,5616430,66128,make release in a fresh clone: SIGNOFF PASS under --release for Rev A (30 checks) and Rev B (31); Rev A layout of runs 007 and 011; Rev B with the clamp marks setup +0.474 hold +0.138; models at most 0.000 ns optimistic; own checks and proofs pass
014_breakdown,ee330ab (layout of run 013),route,,,,,,,66128,cells and area by origin from the stage databases and power by class from the sign-off workload; 2709 of the 9397 nets that the timing-driven placement buffered broke a slew load or fan-out limit without its repair and 6688 broke none
015_power_area,231f0d9 (flow of 963e7de for G),route,0.298,0.000,0.097,,,5616430,57030,levers one group at a time judged by sign-off's slack electrical clocks power and ir checks: enable gates no placement repair few-cell setup repair gate copies of 10 and clkbuf_8 leaves take run G to 134.05 mW and 809514 um2 from 162.89 mW and 990807 um2
016_release_layout,90fdefc,route,0.239,0.000,0.099,0 (9 edges over the adjusted capacity with free tracks),0,5616430,57352,both revisions SIGNOFF PASS with --record (Rev A 29 checks; Rev B 30): 135.05 and 131.12 mW; 814359 and 818360 um2; six misses after run 015 mended (CO-1 stage room; root wire repeaters; copies within 60 um; change orders repair rewired nets and put far registers beside their leaf)
017_release,301ecc4 (release 1.1),route,0.239,0.000,0.099,0 (9 edges over the adjusted capacity with free tracks),0,5616430,57352,make release in a fresh clone: SIGNOFF PASS under --release for Rev A (30 checks) and Rev B (31) with the goals of 140 mW and 880000 um2: 135.05 and 131.12 mW; 814359 and 818360 um2; layouts of run 016 byte for byte; own checks views and proofs pass
018_spares_revc,85c4243 (Rev C of aa57f9b),route,0.274,0.000,0.101,,0,5616430,58297,1084 spare cells in 40 modules in Rev A's base layers; Rev A and Rev B SIGNOFF PASS with --record (29 and 30 checks): 135.78 and 131.84 mW; 823728 and 827826 um2; Rev C is CO-3 in metal alone from 261 spares (no cell changed; 404 nets rerouted; 9 masks li1 to met4) and gave SIGNOFF PASS with 30 checks on its third run after two runs that read 0.508 ns of slew on a patch output
019_release,7f21064 (release 1.2),route,0.274,0.000,0.101,,0,5616430,58297,make release in a fresh clone: SIGNOFF PASS under --release for Rev A (30 checks) Rev B (31) and Rev C (31) with the goals of 140 mW and 880000 um2: 135.78 131.84 and 132.00 mW; 823728 827826 and 827826 um2; Rev C frozen 0 cells changed 404 nets rerouted; layouts of run 018 byte for byte; own checks views and proofs pass
020_parasitics,c6bcc10 (release 1.2 Rev A layout),route,-3.060,-4809.5,0.101,,,5616430,58297,routed timing moved to OpenROAD's extraction: on release 1.2 Rev A at 10.0 ns the flow read 534.8 pF and -3.258 ns where sign-off read 484.4 pF and -3.059 ns; after the change 484.4 pF and -3.060 ns; the 20 worst setup endpoints within 3 ps of sign-off (were 0.186 ns pessimistic)
021_speed_grade,7228916 (speed grade RTL freeze),route,0.476,0.000,0.103,,0,5616430,64296,release 1.2 at 10.0 ns failed 3671 endpoints by up to 3.06 ns; synthesis against 10.0 ns left 113 (-0.770 ns) and aiming at 9.0 ns 86 (-0.199 ns) all from out_ready; the skid register and input next state from registers left none (+0.476 ns); outline frozen; CO-1 310 cells mended to 273; CO-1 stage padding 8 sites (lane 3 59.7%); the locked bench's ring run fails its phase check at exactly 10.0 ns
022_record,afe778e,route,0.475,0.000,0.097,,0,5616430,64296,six configurations recorded (--record on bench size placement routing power slack constrained exceptions): Rev A B C at 75 MHz 136.19 132.22 132.50 mW setup +3.274 +3.292 +3.293 ns; at 100 MHz 181.69 175.58 175.95 mW setup +0.475 +0.461 +0.462 ns; Rev B and Rev C renewed after CO-2 balanced the chains
023_release,5832af0 (release 2.0),route,0.475,0.000,0.097,,0,5616430,63973,make release in a fresh clone (Rev C's runs own checks integration and proofs run again in the same clone after the disk filled): 75 MHz under --release Rev A SIGNOFF PASS (30) Rev B PASS (31) Rev C FAIL on electrical (one net 0.534 ns slew); 100 MHz Rev A and B SIGNOFF OPEN on the ring run's phase check; 136.19 132.22 132.50 mW at 75 and 181.69 175.58 175.95 mW at 100; setup at 10 ns +0.475 +0.461 +0.462 ns; DEFs byte for byte run 022's
024_release,3712aaa (release 2.1),route,0.475,0.000,0.097,,0,5616430,63973,make release in a fresh clone in 120 min: 75 MHz under --release Rev A SIGNOFF PASS (30) Rev B PASS (31) Rev C PASS (31); 100 MHz all three SIGNOFF OPEN on the ring run's phase check only; Rev C's identity bit moved to the valid input of the gate in front of ring_out_data[1] (worst slew 0.339 ns at ss where release 2.0 read 0.534); Rev A and B DEFs byte for byte run 023's; 512 spares 608 nets; CO-1 stage check integration report and hand-off SPEF on OpenROAD's extraction
025_release,aebf1b6 (release 2.2),route,0.475,0.000,0.097,,0,5616430,63973,make release in a fresh clone in 105 min: both grades under --release; Rev A SIGNOFF PASS (30) Rev B PASS (31) Rev C PASS (31) at 75 and at 100 MHz; the ring run's new phase stimulus meets phases 111 at 10.0 and 13.333 ns; tb/pending empty; mutants 86.7/85 (A) 90/85 (B C) and coverage 99.9/99.6 at both periods; DEFs byte for byte run 024's; every other sign-off figure equal to run 024's
026_derivative,63937e4 (Mitre-FFE-S),route,0.316,0.000,0.106,0,0,4176856,66107,Mitre-FFE-S trials 1a to 1e on one arrangement (two rows no turned macro; edge keep-outs 28.52 um from their nets): no overflow in any; setup at ss at global route +0.15 to +0.23 ns; 1e signed off with --record: SIGNOFF PASS 29 checks 177.14 mW 850573 um2 setup +0.316 hold +0.106 skew 0.682 (clock report) 0.650 (sign-off); 1c failed clocks on tt clock pin slew and 1b' and 1d on skew
027_release,71693b5 (release 3.0),route,0.316,0.000,0.106,0,0,4176856,66107,make release in a fresh clone in 129 min: Rev A B C SIGNOFF PASS under --release at 75 and 100 MHz (30 31 31) and Mitre-FFE-S PASS (30) at 100 MHz; released final DEFs byte-identical to release 2.2 and the derivative's to run 026; derivative 177.14 mW 850573 um2 setup +0.316 hold +0.106 skew 0.682 (clock report) die 4266252 um2; own checks integration and proofs passed; figures in the row are the derivative's
028_clock_tree,d5d668b (Mitre-FFE-S),route,0.527,0.000,0.097,0,0,4176856,68076,Mitre-FFE-S clock tree trials A b t1 to t13 on Rev C's function: leaf delays (window 0.40 ns margin 0.12 ns placed at the tree stage and again at global route) and setup repair on the global routes under 0.35 ns; skew at ss 0.682 -> 0.417 ns (clock report) at 2.919 ns insertion; setup +0.527 hold +0.097 (final report); trial layouts Rev B's function 0.392 ns and spare grid moved by half a pitch 0.440 ns
029_release,b5f8999 (release 3.1),route,0.527,0.000,0.097,0,0,4176856,68076,make release in a fresh clone in 137 min: Rev A B C SIGNOFF PASS under --release at 75 and 100 MHz (29 30 30) and Mitre-FFE-S PASS (29) at 100 MHz; lock not applicable in the clone and passed with --only lock beside the lock folder; released final DEFs byte-identical to release 3.0; derivative with leaf delays: skew at ss 0.417 ns (clock report) at 2.919 ns insertion; 183.73 mW 862380 um2 setup +0.527 hold +0.097; trials 0.392 and 0.440 ns; own checks integration and proofs passed; figures in the row are the derivative's
030_stall_ring_shift,2c2c741,route,0.271,0.000,0.091,0,0,5616430,64328,RTL mends: row limit held until select_l0 has fetched 13 of 16 quad rows (stalls run 439/888 -> 384/455 cycles); no configuration transfer in a ring reset (cfg_word_held failed in both resets runs before); clock-crossing bounds in func only with a ring_clk-to-clk hold exception in shift proved by make shift_crossings; coverage in make ci; CO-3 script adapted; four layouts rebuilt; recorded: Rev A 75/100 136.58/182.19 mW setup +3.129/+0.271 hold +0.101; Rev C hold +0.091; derivative SIGNOFF PASS 179.52 mW setup +0.464 hold +0.099; figures in the row are Rev A at 100 MHz and Rev C hold
031_release,5228cf2 (release 3.2 unfinished),route,0.464,0.000,0.099,0,0,4176856,66255,make release in a fresh clone beside the lock folder stopped after 80 min and continued by hand; SIGNOFF PASS under --release: Mitre-FFE-S (30 checks) 179.52 mW setup +0.464 hold +0.099 and Rev A at 75 and 100 MHz (30 each) 136.58 and 182.19 mW setup +3.129 and +0.271 hold +0.101; Rev B 100 MHz unfinished; Rev B 75 and Rev C not run whole; DEFs equal run 030; proofs passed; figures in the row are the derivative's
032_release,f80e9ec (release 3.2),route,0.271,0.000,0.091,0,0,5616430,64328,release 3.2 completed in run 031's clone at f80e9ec: SIGNOFF PASS under --release for Rev B and Rev C at 75 and 100 MHz (31 checks each) and again for Rev A (30 each) and Mitre-FFE-S; figures equal run 030's record; integration reports of all four with rail currents from the clone's 100 MHz runs (Rev A 101.2 mA a rail); own checks of the three revisions in the clone and of the derivative in the working checkout passed; figures in the row are Rev A at 100 MHz and Rev C hold
