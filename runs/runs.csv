run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,note
001_pdn_channels,floorplan (grid),,,,,,,,PDN-0179: Metal5 straps over rails left 29 rails unconnected
002_fence_divergence,global placement,,,,,,,,GPL-0304/0305/0307: blockages counted against fences
003_first_trial_route,trial global route,-13.16,-2701.19,-0.57,13810,,935013,47.5,capture registers spread out of their channels
004_capture_rows,trial global route,-18.06,-3063.09,-0.58,17905,,935013,47.5,capture rows fixed; read-back gates and decoders over the column
005_spine_fence,placement,-14.48,-2163.44,-0.60,,,935799,47.6,decoders and read-back gates fenced in the spine
005_spine_fence,trial global route,-14.43,-2400.48,-0.59,19679,,935799,47.6,80 um channels
005_wide_channels,placement,-13.26,-1741.10,-0.60,,,935991,47.6,100 um channels
005_wide_channels,trial global route,-13.10,-2188.36,-0.59,22855,,935991,47.6,100 um channels; no overflow gained
006_repair_trial,placement + repair_timing,-9.22,-1453.02,-0.60,,,,,three setup passes outside the flow; crossbar path stays worst
007_rtl_update,placement,-10.20,-1188.68,-0.64,,,912638,46.4,bank multiplexer out of the crossbar cycle; byte read-back per channel
007_rtl_update,trial global route,-16.85,-1748.14,-0.61,3669,,912638,46.4,routability mode off
007_rtl_update,placement + repair_timing,-3.17,-118.93,-0.64,,,,,three setup passes outside the flow; u_cfg answer path worst
008_setup_repair,placement + repair_timing,-0.84,-164.70,-0.64,,,912638,46.5,setup repair in the placement step
008_setup_repair,trial global route,-5.21,-682.63,-0.61,3804,,912638,46.5,worst u_cfg answer path over long nets
009_pipelined_table,placement + repair_timing,-1.25,-6.12,-0.57,,,913777,46.4,select pipeline and per-channel SRAM registers
009_pipelined_table,trial global route,-3.73,-220.16,-0.56,4004,,913777,46.4,overflow at the east end of the data column
010_readback_register,placement + repair_timing,-0.34,-0.34,-0.57,,,958751,48.8,read-back byte registered; CI placement of dd76e15
010_readback_register,trial global route,-3.95,-125.00,-0.57,915,,958751,48.8,vertical overflow over pairs 1 and 2
011_channel_mouths,placement + repair_timing,-0.04,-0.29,-0.57,,,963261,49.0,read-back byte registered per channel; CI placement
011_channel_mouths,trial global route,,,-0.56,1425,,963261,49.0,run 010 floorplan with the new RTL
011_channel_mouths_fenced,placement + repair_timing,-0.54,-0.96,-0.53,,,,49.1,trial: decoders and pair registers fenced at channel mouths
011_channel_mouths_fenced,trial global route,,,-0.53,375,,,49.1,trial: overflow at the mouths only
012_scan_in_flow,placement + repair_timing,-0.39,-9.10,-0.52,,,,,chains stitched after global placement; scan and test inputs free in the flow
013_channel_nets,global route after the tree,-0.29,-2.02,0.10,7435,,,,cells moved out of the channels and nets split at the mouths; overflow at iteration 5
013_channel_nets,global route after the tree,,,,4395,,,,the same with Metal3 at 0.3
013_channel_nets,global route after the tree,0.00,0.00,0.10,1329,,,,nothing moved or split; Metal3 at 0.3
014_clock_branches,clock tree + repair,0.00,0.00,0.10,,,,52.2,branches per area; SRAM clocks at the branch roots; commit 0bfe7d6
015_global_route,global route after the tree,0.00,0.00,0.10,3058,,,52.2,final report with the clock rules taken off; 2078 units on Metal4 over the macros
016_last_gasp,placement + repair_timing,-0.29,-0.30,-0.65,,,,49.3,chains stitched; last-gasp repair pass added
017_channel_mouths_A,trial global route,-0.05,-0.06,-0.53,224,,,49,mouth fences of run 011 on commit 874cada
017_channel_mouths_B,trial global route,-0.05,-0.07,-0.50,151,,,49,crossbar select registers fenced east of the spine
017_channel_mouths_C,trial global route,-0.03,-0.10,-0.52,76,,,49,channel rows end 40 um short of the mouth
017_channel_mouths_D,trial global route,-0.36,-0.61,-0.52,145,,,49,C with 100 um channels
017_channel_mouths_C3,trial global route,-0.01,-0.02,-0.52,48,,,49,corrected select registers in the mouth fences
017_channel_mouths_C2,trial global route,-0.22,-2.01,-0.56,14,,,49,rows end 60 um short of the mouth
017_channel_mouths_C2,global route after the tree,-1.12,-399.6,,28,,,52,repair at global route left the read-back byte registers short
017_channel_mouths_E,trial global route,-0.12,-0.22,-0.55,1053,,,47,u_cfg fenced at the foot of the spine; dropped
017_channel_mouths_F,trial global route,-0.02,-0.03,-0.51,10,,,49,C2 with the select copies of commit 7c32cde
017_channel_mouths_F,global route after the tree,0.015,0.00,-0.005,6,,,52,repair at global route; antenna repair stopped on GRT-0232
017_channel_mouths_G,trial global route,-0.16,,,12,,,49,F with rows cleared 80 um; dropped
019_mouth_buffers,detailed route,,,,6,6,,52,F routed without mouth buffers: six shorts on Metal5 over pair 2
019_mouth_buffers,detailed route,,,,6,0,,52,F with 123 nets split at the mouths; no violation
020_first_full_pass,placement + repair_timing,-0.02,-0.03,,,,,49.5,make signoff on a clean checkout of 050a60e with cd56a63's route stage
020_first_full_pass,global route after the tree,0.015,0.00,-0.005,6,,,52,repair at global route
020_first_full_pass,sign-off,-2.351,-233.8,,6,0,1030097,52.4,setup in func at the slow corner; hold met; 201 slew and 79 load misses
021_closure,final report after the closure repair,-0.57,-6.90,0.03,6,0,1032655,52.5,flow extraction and flow constraints; no sign-off run of this layout
021_closure,sign-off without DRC,-1.104,-68.9,,6,9499,1032655,52.5,closure repair hook; routing (min area) and antenna fail; step taken out of the flow
022_correlation,global-route estimate of run 020 layout with flow/set_rc.tcl,-2.259,-270.7,,,,,,sign-off -2.351 ns and 336 endpoints on the same layout; estimate 374 endpoints
023_closure_stage,sign-off without DRC (one closure round on the run 020 layout),-0.562,-7.773,0.054,,0,,,313 repaired nets left open; stage's own report -0.56 ns / -7.78 ns on the same database
024_fitted_rc,sign-off (base of f70fa24),-2.244,-148.2,-0.268,3,0,529172,52.6,fitted RC; no repair at global route; hold missed at 22 endpoints (fast); 176 slew and 70 load misses
025_closure_on_new_base,closure round 1 detailed route,,,,,30,,,stopped: Metal5 shorts over SRAM B4 on six repaired check-byte nets; 62 after an antenna round; no sign-off
026_eco1,ECO 1 on the run 024 base; sign-off without DRC,-2.245,-148.5,-0.268,,0,,,5 cells added; 0 moved; equiv; frozen; routing; antenna; bench pass
027_eco2,ECO 2 on run 026; sign-off without DRC,-2.544,-206.9,-0.274,,0,,,281 cells added or moved; equiv; frozen; routing; antenna; bench pass; group registers miss setup (E1)
028_clock_tree,tree and global route on the run 024 placement (clock check),,,,50,,,,insertion 2.707 ns; skew 0.224 ns slow and 0.116 ns fast at global route; our clock check passes there; detailed route not run
029_closure_full_reroute,closure round 1 routed afresh,0.07,0.0,0.10,1179,1524,,,repair estimate before routing; global route overflow in the channels; detailed route stalled and stopped; no sign-off
030_new_tree_and_ecos,sign-off of the base (commit 05a0383),-2.684,-157.8,0.050,50,5,535337,52.9,new clock tree; our clock check passes; one Metal5 short left by the antenna round fails routing and LVS; ECO 1 and second revision SIGNOFF OPEN (setup -2.684 and -2.814 ns)
031_closure_incremental,closure round 1 routed incrementally (trials),,,,,32,,,run 024 layout: 32 Metal5 shorts of six check-byte nets over SRAM B4; run 030 base: legalization found no room in the mouth fences; no sign-off
032_closure_on_run030_base,closure round 1 on the run 030 base (trials),,,,,943,,,fences dissolved; route stalled at about 940 violations (867 Metal4 shorts over SRAMs); no sign-off
033_per_channel_voters,sign-off without DRC (rebuilt base of f37405a),-5.662,-654.4,0.067,71,0,,52.9,per-channel table voters; routing and LVS clean; 258 slew and 109 load misses; closure trials stalled at about 100 Metal4 shorts over SRAMs B0 and B4
034_repair_at_global_route,repair on the global routes (three trials),-4.489,-342.0,0.102,,812,,,global-route estimate after repair; detailed route stalled at about 800 violations (Metal4 shorts over SRAMs B3 and A3) and stopped; obstruction not seen by the global router; outward splits undid the repair (-9.42 ns); no sign-off
035_whole_signoff,make signoff --record (commit 6a8bea5): base of run 033 and both ECO revisions,-5.662,-654.4,0.067,71,0,535206,52.9,all three SIGNOFF OPEN (slack and electrical pending); routing LVS and DRC clean; ECO 1 3 cells and ECO 2 276 cells; second revision -5.868 ns; our floorplan check fails utilization and spine density
035_route_check,make final at c2ddd88 (base from global routing with the route check),,,,71,0,,,route check passes; databases bit-identical to the run 035 base (SPEF differs only in its date line)
036_route_adjustments,global route of the run 033 tree (flow settings),-8.15,-1667.7,,71,,,,flow's estimate at global route; a 520 um net in the spine routed 1842 um long
036_route_adjustments,global route with Metal2 0.3 and 0.1 above (trial t11),-1.96,-197.3,,0,,,,no repair on the global routes
036_route_adjustments,global route t11 with the stock repair (trial t13),-1.43,-35.9,,0,,,,233 buffers and 305 cells sized up; differs at 2 and 4 threads
036_route_adjustments,detailed route t13,,,,,12,,,first route clean at iteration 17; its antenna round (289 diodes) stopped at 12 violations after 30 iterations
036_route_adjustments,detailed route t17 (t13 with diodes at global route),,,,,1847,,,stopped after 10 iterations
036_route_adjustments,sign-off without DRC and LVS of t13b (t13 without antenna rounds),-2.164,-126.8,0.100,0,0,,,27 slew 7 load 0 fanout pins; 163 antenna nets; typical corner met
037_antenna_step,antenna step keep-wires trial on t13b (t13k),,,,,0,,,router joins none of the 176 diodes; 163 nets still break the rule
037_antenna_step,antenna step ECO route on t13b (t13e),,,,,0,,,176 diodes on 163 nets then stock rounds of 19 and 2; no antenna miss; 78 min
037_antenna_step,sign-off of base t13f (t13e finished),-2.202,-129.3,0.100,0,0,538710,53.1,211 endpoints; slew 25 load 8 fanout 0; 5 scan ports without buffer; typical corner met
037_antenna_step,closure round on t13f (trial),-1.049,,,,110,,,flow estimate after sizing; route stood at 96 to 110 Metal4 shorts with check SRAM supplies; stopped
037_antenna_step,make final antenna step (stopped),,,,0,9,,,same global and detailed route as t13; 176 pins; 21 nets left for stock rounds; clean-up pass 1 at 9 violations after 16 iterations when stopped
037_antenna_step,sign-off of ECO 1 on t13f,-2.202,-129.2,0.100,,0,538804,53.1,7 cells; the base's misses; 28 groups pass
037_antenna_step,sign-off of ECO 2 on t13f without DRC,-2.731,-171.8,0.102,,,541967,53.2,279 cells added or changed 57 removed; slew 33 load 11 fanout 0; 27 groups pass
038_mouth_fences,global route of run 037's base (func.sdc on its guides; trial reading),-1.43,-35.98,,0,,,,49 endpoints; 192 nets with guides 200 um over their pin spread; mouth fences 91 to 94% full
038_mouth_fences,extra repair round on run 037's final global routes (trial g1),-2.00,-113.3,,,,,,85 endpoints; legalization moved cells up to 121 um again; not kept
038_mouth_fences,global route with the wide mouth fences (make final at a0ce3ef; func.sdc),-0.04,-0.10,,0,,,,4 endpoints; fences 67 to 86% full; 137 nets with guides 200 um over
038_mouth_fences,sign-off of the a0ce3ef base (five groups),-0.508,-14.19,0.084,0,0,,53.2,65 endpoints; slew 22 load 1; 7 scan ports unbuffered; antenna step about 15 min
038_mouth_fences,sign-off of the 834531e base (five groups),-0.697,-1.84,0.093,0,0,,53.3,13 endpoints; no slew miss; load 1; scan ports buffered; shift simulation did not build (port net names)
038_mouth_fences,closure trial at 30% margins on the 834531e base,,,,,106,,,118 nets buffered; 90 Metal4 shorts of the check channel word nets with SRAM B4 supplies; stopped
038_mouth_fences,closure trial at 0% margins on the 834531e base (five groups),-0.251,-1.72,0.102,,0,,,19 endpoints; 52 cells changed; 132 nets rerouted clean in 4 iterations; load 1
038_mouth_fences,base of make closure at 3bb7e26 before the closure (five groups),-0.731,-3.56,0.095,0,0,,53.3,27 endpoints; load 1 (326 fF); no slew miss; scan ports buffered
038_mouth_fences,closure round of make closure at 3bb7e26 (signed-off base; whole sign-off),-0.299,-2.31,0.100,0,0,543558,53.3,23 endpoints (18 corrected_select; 5 egress_data); no slew load or fanout miss; 48 cells changed; 125 nets rerouted; DRC and LVS clean; SIGNOFF FAIL only on three obsolete pending rows
038_mouth_fences,ECO 1 on the closure round (sign-off without DRC),-0.299,-2.31,0.100,,0,543570,53.3,1 cell added by sign-off's count; the base's misses; 27 groups pass
038_mouth_fences,ECO 2 on ECO 1 (sign-off without DRC),-2.110,-16.64,0.088,,0,546670,53.5,275 cells; 42 endpoints (8 answer_value; 4 group registers; 24 corrected_select; 5 egress_data; 1 other); slew 8 at new ECO 2 gates; 26 groups pass
039_rebuffer_round,closure round 2 trial (sizing) from run 038's closure round (sign-off timing only),-0.273,-2.43,0.100,,0,,,21 endpoints; 3 fanout buffers; 8 sized; 11 pin swaps; 9 cells changed; 38 nets rerouted clean; o21ai_1 and nand3_1 on long wires left
039_rebuffer_round,closure round 3 trial (rebuffer) from round 2 (sign-off timing only),0.178,0.00,0.100,,0,,,13 buffers after gates of one drive; 18 sized; 31 cells changed; 67 nets rerouted clean in 5 iterations; every electrical item passes
039_rebuffer_round,ECO 2 trial with patch sizing on run 038's first revision (flow extraction),-1.22,-5.80,0.09,,0,,,-2.11 ns in run 038; read-back off the failing list; group registers left (E1); 287 cells new or changed (12 existing resized)
039_rebuffer_round,base: closure round 3 of make signoff at b255b3f (whole sign-off; SIGNOFF PASS),0.178,0.00,0.100,0,0,543830,53.3,SIGNOFF PASS (29 groups); no slew load or fanout miss; DRC and LVS clean; 81.0 mW; IR 0.218%
039_rebuffer_round,ECO 1 on the base (whole sign-off; SIGNOFF PASS),0.178,0.00,0.100,,0,543840,53.3,SIGNOFF PASS (30 groups); 1 cell by sign-off's count; DRC and LVS clean
039_rebuffer_round,ECO 2 on ECO 1 (whole sign-off),-0.668,-1.667,0.088,,0,547070,53.5,4 endpoints (group registers; review row E1); 285 cells (275 added; 10 moved); no slew miss; DRC and LVS clean; frozen placement failed on the 10 moved cells; listed since; second whole run SIGNOFF OPEN (slack only)
039_rebuffer_round,ECO 2 trial sizing the start cells on the way to the decoders too (flow extraction; not kept),-0.39,-0.83,0.09,,0,,,3 endpoints (group registers); 26 start cells moved so 301 cells against 300; not kept
040_spine_room,trial A: partial blockages at 30% over the open spine bands (global placement),,,,,,,,global placement diverged (GPL-0305) next to the fences
040_spine_room,trial A2: placement density 0.40 (placement; flow estimate),-0.56,,,,,,,densest open spine window 54.7% at placement (61.3% in run 039's base); wire length +8%
040_spine_room,trial A3: placement density 0.35 (tree; flow estimate after repair),0.24,,0.10,,,542442,53.3,densest open spine window 63.4% at the tree (78.2% in run 039's base); wire length +13%
040_spine_room,trial B: tree of buf_4 and buf_8 (tree; flow estimate after repair),0.22,,0.10,,,512216,51.7,tree 31046 um2 in 1568 cells (56029 in 1474); densest open spine window 70.6%; clock check passes
040_spine_room,trial C: A3 and B (tree; flow estimate after repair),0.21,,0.10,,,520905,52.2,densest open spine window 61.2%
040_spine_room,trial D: B and repair margins of 5% (tree; flow estimate after repair),0.23,,0.10,,,509630,51.6,1400 um2 less repair buffers than B; setup at placement -0.79 ns (-0.21 in B); not kept
040_spine_room,trial E: B and east units out of the spine (tree; flow estimate after repair),0.05,,0.10,,,,51.8,densest open spine window 57.7%
040_spine_room,trial E2: E and room made once at 30% after global placement (tree; flow estimate after repair),-0.04,,0.10,,,,51.7,densest open spine window 52.2%
040_spine_room,trial: repair_timing -recover_power on run 039's signed-off base,,,,,,,,signal 11 in grt::GlobalRouter::addDirtyNet under odb::dbInst::swapMaster in three set-ups
040_spine_room,build G (E2's flow): last closure round (flow extraction),0.18,0.00,0.10,0,0,,52.1,densest open spine window 52.2%; stopped before its ECOs
040_spine_room,base: closure round 3 of build H (whole sign-off; SIGNOFF PASS),0.156,0.00,0.100,0,0,518240,52.0,SIGNOFF PASS (28 groups; lock not applicable in that checkout and passing here); 71.9 mW; IR 0.166%; densest open spine window 48.7%
040_spine_room,ECO 1 on the base (whole sign-off; SIGNOFF PASS),0.156,0.00,0.100,,0,518247,52.0,SIGNOFF PASS (29 groups); 1 cell by sign-off's count
040_spine_room,ECO 2 on ECO 1 (whole sign-off),-0.523,-1.426,0.100,,0,521482,52.2,SIGNOFF OPEN (slack only): 4 endpoints (group registers; review row E1); 281 cells (275 added; 6 moved); DRC and LVS clean; 72.1 mW
040_spine_room,base: release run (signoff --release),0.156,0.00,0.100,0,0,518240,52.0,SIGNOFF PASS (30 groups; lock and record included; kit's extra DRC rules left out by the command for over 10000 cells)
040_spine_room,ECO 2: release run (signoff --release),-0.523,-1.426,0.100,,0,521482,52.2,SIGNOFF FAIL on slack alone (30 groups pass; frozen included)
041_class_registers,ECO 2: flow extraction after the route,0.131,0.00,,,0,,,class registers at the decoders; worst class register +0.278 ns; 278 cells added and 2 moved; electrical round sized input3663 to buf_2 (302.7 fF against 300 in the first sign-off run)
041_class_registers,ECO 2: sign-off (whole run),0.131,0.00,0.099,,0,522101,52.2,SIGNOFF PASS (30 groups; lock and frozen included; eco2_cells 280)
041_class_registers,base: sign-off (whole run; run 040's database),0.156,0.00,0.100,0,0,518240,52.0,SIGNOFF PASS (29 groups; lock included); figures equal to run 040's record
041_class_registers,ECO 1: sign-off (whole run; run 040's database),0.156,0.00,0.100,,0,518247,52.0,SIGNOFF PASS (30 groups); figures equal to run 040's record
042_area_recovery,base 042a: sign-off timing groups only,-0.043,-0.04,0.100,0,0,474845,49.8,area recovery; clock slew 153.7 ps at typical (over 150); copies 0.0 um in our floorplan check
042_area_recovery,base 042b: sign-off timing groups only,-0.194,-0.40,,0,0,474727,49.8,fourth closure round took +0.04 to -0.19 ns; clock slew 164.4 ps at typical
042_area_recovery,base 042c: sign-off (whole run),0.046,0.00,0.085,0,0,474734,49.8,SIGNOFF PASS (29 groups); clock power 9.2 mW (14.7 in run 040); our tie reach and slow skew items fail
042_area_recovery,ECO 1 on 042c: sign-off (whole run),0.046,0.00,0.085,,0,474741,49.8,SIGNOFF PASS (30 groups)
042_area_recovery,ECO 2 on 042c: ECO route,,,,,102,,,102 Metal4 shorts of net _14320_ with the supplies in channel 3; not signed off
043_release_1_3,base: sign-off (whole run),-0.0097,-0.01,0.090,0,0,472909,49.7,SIGNOFF FAIL on slack alone (1 endpoint of 7724; 28 groups pass); clock power 9.2 mW; every own check passes
043_release_1_3,ECO 1: sign-off (whole run),-0.0098,-0.01,0.090,,0,472916,49.7,SIGNOFF FAIL on slack alone (same endpoint; 29 groups pass)
043_release_1_3,ECO 2: sign-off (whole run),0.030,0.00,0.079,,0,476842,49.9,SIGNOFF PASS (30 groups); eco2_cells 287; block power 66.0 mW
045_eco2_mend,base: sign-off (whole run; rebuilt from an empty build folder),0.156,0.00,0.100,0,0,518240,52.0,SIGNOFF PASS (30 groups); release 1.2's figures to the recorded digit; placed checksum e2ca57e58e05401053d2 as release 1.2
045_eco2_mend,ECO 1: sign-off (whole run),0.156,0.00,0.100,,0,,,SIGNOFF PASS (31 groups); eco1_cells 1; cell area 5.1825e+05 um2 as printed
045_eco2_mend,mended ECO 2: after its route (flow extraction with sign-off's scale),-3.017,-39.45,0.05,,0,,,807 new cells before repair; 303 endpoints failing; the electrical round then stopped the tool (signal 6 in OpenSTA)
045_eco2_mend,mended ECO 2: trial closure rounds 4 to 6 (stock final report),-0.62,-1.11,,,0,,,sizing then buffers after 35 gates of one drive then sizing; 214 cells and 700 nets changed in all
045_eco2_mend,mended ECO 2 after trial rounds: sign-off (whole run on the trial database),-1.068,-2.30,,,,,,SIGNOFF FAIL: slack; electrical; clocks; frozen; equiv (4 registers that the ECO script took as unchanged); gatesim; rtl
045_eco2_mend,mended ECO 2 at commit 7313e21: after its route (flow extraction with sign-off's scale),-4.957,-109.98,,,0,,,903 new cells before repair; 16 changed registers; equiv PASS and rtl PASS and gatesim PASS (24 of 24) at sign-off (--only); the electrical round stopped the tool again
045_eco2_mend,corrected ECO 2 after trial closure rounds 4 to 6: sign-off (--only timing and function groups),-0.657,-1.81,,,,,,SIGNOFF FAIL: slack; electrical (2 nets over 300 fF); clocks (1 pin at typ); frozen (6 clock cells); eco2_cells 1215; equiv; rtl and gatesim pass; DRC and LVS not run
046_eco2_closure,trial rounds on run 045's ECO 2: best of buffer rounds 7 to 10 (flow reading with sign-off's scale),-0.358,-0.62,,,0,,,buffers after gates of one drive from 0.3 ns (174) or 0.75 ns (22) of slew on more paths an endpoint within 0.4 ns; two sizing rounds after buffer rounds stopped the tool (signal 11)
046_eco2_closure,make eco2: ECO step after its route (flow extraction with sign-off's scale),-2.83,-36.29,,,0,,,903 new cells; 1744 clock cells held FIRM; 191 dead gates removed
046_eco2_closure,make eco2: closure rounds 4 to 6 (round 7 stopped the tool),-0.64,-1.17,,,0,,,sizing then 52 and 11 buffers after gates of one drive; 390 cells and 951 nets changed in all
046_eco2_closure,mended ECO 2: sign-off (--only all but bench coverage mutants drc lvs),-0.643,-1.17,0.104,,,5.3076e+05,52.7,slack fails (decoder 7's class registers; pending row); eco2_cells 1279 (pending row); electrical clocks frozen equiv rtl gatesim pass
047_eco2_signoff,make eco2: ECO step after its route (flow extraction with sign-off's scale),-3.31,-71.74,0.10,,0,,,858 new cells (707 gates 56 flops 22 ties 73 fanout buffers); classification cones mapped for delay to 5 levels; 1744 clock cells held FIRM; class_double[7] -0.78
047_eco2_signoff,make eco2: closure rounds 4 to 8 (round 9 stopped the tool; flow/round_slack.tcl reading),0.021,0,0.103,,0,,,sizing then 48 9 3 and 1 buffers after gates of one drive; 591 cells and 1255 nets changed in all
047_eco2_signoff,mended ECO 2: whole sign-off with --record,0.021,,0.103,,0,5.3176e+05,52.7,SIGNOFF OPEN: 29 groups pass (drc lvs bench coverage mutants equiv rtl gatesim frozen slack among them); eco2_cells 1285 (pending row)
