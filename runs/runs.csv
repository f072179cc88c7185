run,date,commit,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
shard_place_1,2026-12-22,ade409d,ege_shard,placement,+0.053,0.000,+0.014,,,22885,115.1 x 198.7 um outline; 23057 cells; utilization 0.530; SLVT 11.8%; ideal clocks
top_place_0,2026-12-22,cf40126,ege_top,placement (failed in legalization),-0.305,-33.1,,,,121341,first spine RTL and first hash; trunk 46.4 um; ingress fold paths from pins spread over 150 um; 3 long-wire buffers left in a channel
top_place_1,2026-12-22,ff8c1fb,ege_top,placement (stopped by the supply check),-0.121,-5.97,,,,121230,revised hash; ID pins over the trunk; 58908 cells placed; worst at id_ready[2] and the ingress shard bits; repair buffers left without supply connections
top_place_2,2026-12-22,9de056f,ege_top,placement,-0.031,-0.041,-0.001,,,121341,derived floorplan; ID pins over the trunk; worst at id_ready; floorplan check pass (utilization 0.568)
top_place_3,2026-12-22,8415396,ege_top,placement,-0.090,,,,,121341,same stages after the assertion guards and the clear-sequence fix; worst at id_ready
top_place_4,2026-12-22,8415396,ege_top,global placement (diverged),,,,,,121341,port registers fenced in a 40 um band with the gradient queues caught by the pattern (GPL-0305)
top_place_5,2026-12-22,8415396,ege_top,global placement (diverged),,,,,,121341,fence narrowed to 640 port registers; the placer counts the partitions against the region (GPL-0304)
top_place_6,2026-12-22,1595b9a,ege_top,placement,-0.115,-0.350,-0.003,,,121341,unfenced timing-driven placement; 57640 cells; SLVT 12.0%; utilization 0.559; floorplan check pass; worst at id_ready[2]
top_place_7,2026-12-22,ac1c89c,ege_top,placement,-0.004,-0.009,-0.004,,,121341,admission reads its own decoded copy of the lanes taken; 58688 cells; SLVT 10.5%; utilization 0.571; floorplan check pass; worst at id_data to the copy's flops
top_groute_1,2026-12-22,ac1c89c,ege_top,global route (3 congestion iterations),,,,67130,,121341,placement of top_place_7; overflow M3 43674 M5 11444 M2 6353 M7 3071 M4 2003 M6 585; wirelength 1223698 um; regions at the partition pin edges between y 120 and 320 um
top_groute_2,2026-12-22,93bb58e,ege_top,global route trials (10 iterations),,,,9,,120690,24 um link strip as the shared M6 strip and no router reserve on M7; 1154 with 15% on M7; see top_groute_2.rst
shard_signoff_1,2026-12-22,93bb58e,ege_shard,sign-off run (fail),-0.038,,+0.007,0,13,22868,M6 straps shorted the M6 pins at the outline; 11 ports without buffers; memories clocked 157 ps early; clock-pin slew 61.0 ps at TT
shard_signoff_2,2026-12-22,1a49dd2,ege_shard,sign-off run (fail: clocks),+0.009,0.000,+0.011,0,0,22868,26 checks pass; clock-pin slew 67.8 ps at TT on 9 pins; IR 0.89%; port skew 35 ps; clock skew 68 ps; power 51.9 mW
top_cts_1,2026-12-22,35fa2f8,ege_top,clock tree (repair stopped),-0.506,,,,,120690,stock tree with partitions and clock gates as macro sinks: 263 delay buffers; registers 315 to 1033 ps; see top_cts_1.rst
top_cts_2,2026-12-22,be090b0,ege_top,clock tree (no repair),-0.284,-330.9,-0.456,,,120690,-no_insertion_delay and partitions hung off the tree; registers 218 to 884 ps; ICGx1 gates drive long wires at 222 ps slew
top_groute_3,2026-12-22,be090b0,ege_top,pin access (failed),,,,,,120690,DRT-0073 on the partitions' clear_start: M4 pins off the top's M4 tracks in MX and R180; pins one pitch wider failed everywhere
shard_signoff_3,2026-12-22,6a76e76,ege_shard,sign-off run (fail: clocks),+0.012,0.000,+0.009,0,0,22868,26 checks pass in both modes; clock-pin slew 137 ps at TT on 23 pins with 30 um leaf clusters; IR 0.96% of 1.0%; port skew 49 ps; clock skew 83 ps; power 51.7 mW; 28073 cells
top_place_8,2026-12-22,6a76e76,ege_top,placement,-0.001,-0.001,+0.007,,,120690,frozen RTL with a buffer at every port; middle channel 9.96 um; trunk 57.7%; floorplan check pass
top_route_1,2026-12-22,6a76e76,ege_top,global route (failed with congestion),,,,310,,120690,30 iterations in 37 min; M6 258 at the strips' inner edges over the north partitions; tree of top_cts_2 without timing repair
flat_timing_1,2026-12-22,6a76e76,ege_top,flat timing of the placed levels (estimate),-0.001,-0.002,+0.007,,,120690,ideal clocks and placement parasitics; boundary paths +85.9 ps setup and +39.1 ps hold at worst; gate sims pass on both levels
shard_signoff_4,2026-12-22,4f9c563,ege_shard,sign-off run (open: clocks),+0.012,0.000,+0.010,0,0,22868,SIGNOFF OPEN: 27 checks pass in both modes; clock-pin slew 65.7 ps at TT on 4 pins; IR 0.64%; port skew 40 ps; clock skew 67 ps; power 51.7 mW; 27500 cells
top_cts_3,2026-12-22,2499232,ege_top,clock tree trials (cts1 to cts4 on top_place_8),,,,18,,120690,gate copies at the leaves and the spine; registers 550 to 650 ps at placement parasitics (was 220 to 880); global route of cts1 18 gcells after 10 iterations; no timing repair
top_route_2,2026-12-22,92b092a,ege_top,global route,-0.157,-2.885,+0.014,0,,120690,spine with 7 delay buffers against the partitions' 235.3 ps; 11452 hold buffers after the tree; M7 kept out beyond the strips; slack on placement parasitics of the global-route database (the stage's own report on global-route parasitics -0.181 ns)
shard_signoff_5,2026-12-22,2d0fe04,ege_shard,sign-off run (fail: one hold endpoint; not recorded),+0.009,0.000,-0.001,0,0,22868,clock gates copied to the leaves (34 to 404); clock-pin slew 27.8 ps at TT; port skew 28.8 ps; mean clock arrival 151.9 ps at SS; IR 0.64%; power 52.7 mW; run on a clean clone of the flow from the clock tree on
shard_signoff_6,2026-12-23,ee7ab37,ege_shard,sign-off run (pass; recorded),+0.010,0.000,+0.005,0,0,22868,SIGNOFF PASS: 27 checks in both modes; routed ECO with hold repair (15 buffers); clock-pin slew 27.8 ps at TT; port skew 28.8 ps; clock skew 48.7 ps; mean clock arrival 181.9 ps at SS in sign-off; IR 0.64%; power 52.7 mW; mutants 86.7%; run from a clean worktree
top_route_3,2026-12-23,6a86688,ege_top,GDS; sign-off run (fail; not recorded); flat timing,-0.104,-2.263,+0.011,0,39551,120690,first routed top on the partition of shard_signoff_6; ECO and GDS with the ECO of 9fb8b33; ingress registers 200 um from the id pins; 11 GDS shorts from the placed abstract's obstructions; V6 spacing in the grid's stacks; IR 2.21% at the trunk's north end; flat timing: every boundary path met
top_route_4,2026-12-23,9fb8b33,ege_top,detailed route (stopped at 2 violations in iteration 53),-0.075,-51.731,+0.015,0,,120690,ingress registers held below the id pins; after the tree -18.9 ps (TNS -0.28 ns); slack at global route on global-route parasitics; detailed route stopped with its session at 2 violations in iteration 53; superseded by release_1
release_1,2026-12-23,d86f099,ege_top,detailed route (did not converge: 128 violations after 41 iterations; stopped with the session),-0.080,-19.682,+0.014,0,128,120690,make signoff from a clean clone; partition identical to shard_signoff_6; M7 straps 0.288 um every 5.4 um; partition M6 stubs blocked; after the tree -33.5 ps (TNS -0.92 ns) with 11371 hold buffers; slack at global route on global-route parasitics; violations mostly M6/V6/M7
top_cts_4,2026-12-23,b79aa48,ege_top,clock tree (stage run again on the placement of release_1),-0.021,-0.770,+0.012,,,,hold repair with a 150 ps setup margin; was -0.034 ns (TNS -0.92 ns) in release_1 with the same placement; 11372 hold buffers (11371 before); id_valid[3] to its clock-gate enables -14.1 ps (was -31.1 ps); design area 103446 um2 in both
release_2,2026-12-23,b509cfe,ege_top,detailed route (stopped in iteration 52 at 3 markers; session end),-0.040,-8.194,+0.015,0,3,120690,make signoff from a clean clone; partition identical to shard_signoff_6 (SIGNOFF PASS again); M7 pairs 0.544 um every 10.24 um with a pair 1.2 um inside each trunk edge; after the tree -33.5 ps (TNS -0.92 ns); slack at global route on global-route parasitics; markers 3 from iteration 45 on (two M2 spacing; one M3 short)
top_eco_1,2026-12-23,b509cfe,ege_top,routed ECO trial on the database of top_route_3 (sizing; route stopped on DRT-1231),-0.105,-2.107,+0.011,,,120690,24 cells sized up after the swaps; 65 failing endpoints to 28 before routing; incremental route of 62 nets stopped three times on DRT-1231 at u_shard3 win_wdata pins; not in the flow
top_cts_4b,2026-12-23,6bbab51,ege_top,global route (hold repair with a 150 ps setup margin; placement of release_2),-0.174,-19.905,+0.014,0,,120690,after the tree -21.49 ps with 11372 hold buffers; at global route on global-route parasitics -173.7 ps on grad_data hold-buffer chains over long wires (release_2 without the margin -39.7 ps); margin taken out again
top_eco_2,2026-12-23,c4da8ca,ege_top,incremental detailed route trials on the routed database of top_route_3 (all stopped on DRT-1231),,,,,,120690,59 nets' wires taken up: DRT-1231 at u_shard3/win_wdata[22]; pin_access first: same; all 851 partition-pin nets taken up too: DRT-1231 at a register's SE pin; not in the flow
top_grt_1,2026-12-23,c4da8ca,ege_top,global route (stage run again on the tree of release_2 with critical nets on low-resistance layers),-0.020,-0.608,+0.015,0,,120690,global_route -critical_nets_percentage 10 -resistance_aware; same stage without them at 4 threads repeated release_2 (-39.7 ps; TNS -8.19 ns); before repair -202.3 ps (was -96.1)
release_3,2026-12-23,c4da8ca then 7b9bd6c,ege_top,GDS (first pass stopped in the top's routed ECO on GRT-0116; continued on the same build at 7b9bd6c),-0.052,-13.091,+0.008,0,3,120690,make signoff from a clean clone; partition identical to shard_signoff_6 (SIGNOFF PASS twice); top identical to release_2 through global route; detailed route 50 iterations with 3 markers (two M2 spacing at the north-west partition edge; one M3 short clock to VDD); slack on the routed ECO's extraction after swaps (-93.8 ps before)
release_4,2026-12-24,015f9e7,ege_top,detailed route (stopped at iteration 13 for want of time),-0.020,-0.608,+0.015,0,257,120690,make signoff from a clean clone; partition SIGNOFF PASS as shard_signoff_6; top identical to release_3 and top_grt_1 through global route (slack figures are global route's); markers 944 after 5 iterations and 302 after 10 (release_3: 528 and 180); 226 of the 302 in one 20 x 20 um square at the north-east end of the trunk
top_ir_1,2026-12-24,2ae25cd,ege_top,sign-off power and IR on a routed top with M8 and M9 variants,,,,,,120690,first route of top_reroute_1 with its grid rebuilt; VDD drop 2.13% with pairs every 10 um (as release_3); 1.43% every 5 um (taken); 1.24% with 2 um straps every 5 um
top_reroute_1,2026-12-24,2ae25cd,ege_top,repair before a second detailed route (trial on release_4's global route; both routes 6 iterations),-0.153,-97.031,-0.004,0,7542,120690,first route -122.2 ps TNS -154.4 ns 944 markers; repair estimate -66.9 ps; second route -152.8 ps 7542 markers 26 slew misses; left out of the release chain; partition trial -23.0 to -0.19 ps with no marker
top_mutants_4,2026-12-24,d72931a,ege_top,sign-off mutant check (pass),,,,,,,28 of 30 and 18 of 20 caught on two cores in 767 s; survivors 22 26 95 102 as before; no test case can be written from the specification for any of them (run record mutants_4)
shard_mutants_4,2026-12-24,d72931a,ege_shard,sign-off mutant check (pass),,,,,,,29 of 30 and 20 of 20 caught in 250 s; survivor 17 equivalent at the top's ports in func mode (run record mutants_4)
top_rc_1,2026-12-24,d72931a,ege_top,global route (trial on release_5's tree with M5 and M7 capacitance fitted to the routed extraction),-0.092,-12.496,+0.015,0,,120690,routed wire capacitance of long nets 1.25 to 1.4 times global route's estimate; fit M5 0.224 and M7 0.220 fF/um against the platform's 0.172 and 0.147; trial stage -228.0 ps before repair and -92.1 ps after (platform figures -202.3 and -19.8); not routed; flow unchanged
release_5,2026-12-24,d72931a,ege_top,sign-off and own scripts (make signoff ran to its end),-0.102,-69.423,+0.003,0,28,120690,make signoff from a clean clone with the locked limits beside it; partition SIGNOFF PASS with 28 checks (lock passes); top identical to release_4 through global route; detailed route 50 iterations in 3 h 25 min at 14 threads leaving 28 markers; routed ECO -118.4 ps before swaps and -102.0 ps after; 11629 BUFx2 hold buffers
top_cts_5,2026-12-24,d72931a,ege_top,clock tree (trial on release_5's placement with the HB delay cells freed for hold repair),-0.029,-2.038,+0.012,,,120690,8885 HB4xp67 hold buffers instead of 11371 BUFx2; 439 instead of 731 in the north-east square but 45 against 53 um2 there; not routed; flow unchanged
targets_check_1,2026-12-24,9481126,ege_top,placement of both levels and the target check (fail),-0.010,-0.053,+0.010,,,120690,partition 115.182 um and trunk 44.280 um; utilization judged on 3_place_freeze.odb: partition 53.05% and trunk 59.05% (both miss; 53.07% and 59.40% after repair); check fails on an altered area and on an earlier outline; summed drop now fails when the top analysis lacks the partition load
targets_check_2,2026-12-24,6c7df42,ege_top,target check on the placements of targets_check_1 (utilization pass; clock skew items fail on the placed top),,,,,,120690,utilization judged on the floorplan cells with their own masters plus the 251 and 1556 port buffers of buffer_ports: partition 52.98% and trunk 53.88% (53.05% and 59.05% on 3_place_freeze.odb); fails on a floorplan of the 115.074 um outline and on a freeze database with 20 input buffers taken out
top_mutants_5,2026-12-24,f735e7f,ege_top,sign-off mutant check (pass),,,,,,,29 of 30 and 18 of 20 caught on two cores in 782 s; mutant 22 caught by the testbench's count of 263 edges from the release of core_rst_n to the ready outputs; survivors 26 95 102 as before (run record mutants_5)
top_chains_1,2026-12-24,b4887d4,ege_top,clock tree (trial on release_5's placement with the spine's chains cut again by clock leaf after the tree),-0.040,-10.045,+0.014,,,,2481 hold buffers (scan input 1200; input port 1117; functional 164) against 11371 (10037; 1157; 177) in release_5; SI endpoints under 15 ps on release_5's tree 8556 before and 1108 after the cut; setup not comparable (fitted wire capacitance of top_rc_1); not routed
top_grt_2,2026-12-24,68ef7e1,ege_top,global route (fitted estimates from placement on; no critical-nets option; hold margin 10 ps; Feistel as a balanced XOR tree),-0.019,-0.299,+0.006,0,,120690,partition 115.182 um wide; 5948 hold buffers against 11629; north-east square still 344 um2 with 592 hold buffers (527 on grad_data inputs); worst path ingress shard bits to lk_hash with the capture clock 79 ps early
shard_signoff_7,2026-12-24,5427c3b,ege_shard,sign-off (partition widened to 115.182 um; not a release run),+0.017,0.000,+0.009,0,0,22889,SIGNOFF FAIL with 29 checks passed: static drop 1.12% of VSS against 1.0% at a clock buffer (x 70.8 y 155.5 um); 0.64% at the old width; die area goal 22889 um2 met
shard_ir_1,2026-12-24,79715ec,ege_shard,sign-off run (pass; not recorded),+0.010,0.000,+0.011,0,0,22889,M5 pair 0.3 um inside each row end beside a memory left more than 2.7 um from a regular pair (three pairs); static drop 0.27% on both rails (was 1.12% on VSS at the tree's top buffers west of the tables); SIGNOFF PASS with 30 checks; setup +10.4 ps (+17.3 before); built at 4 threads (run record shard_ir_1)
top_cts_6,2026-12-24,30fad47,ege_top,clock tree (leaf stages and early port registers; trial on release_5's placement),-0.036,-10.615,+0.011,,,,8832 hold buffers against 11371 in release_5; spread within a leaf group at SS 37.6 ps worst (28.5 ps 90th percentile) before and 15.2 ps (7.3 ps) after; input-port hold misses before repair 305 at -34.4 ps before and 312 at -20.9 ps after; 29 port registers more than 30 ps ahead of the mean at SS; release_5's tree read -51.5 ps (TNS -22.9 ns) with the same wire capacitance; not routed
top_grt_3,2026-12-24,d57ed80,ege_top,global route (trial at 4 threads on top_grt_2's placement; chains cut after the tree),-0.053,-0.728,+0.009,0,,120690,1360 hold buffers (384 scan input; 912 port; 64 functional) against 5948; worst paths inside the result store (fetch_pointer to store_room) with the capture clock 60 ps early; north-east square 341 um2 with 537 grad_data hold buffers; not routed
top_route_5,2026-12-24,68ef7e1,ege_top,detailed route (trial at 12 threads on top_grt_2; stopped at the end of the session),,,,0,15,120690,15 router violations after 46 iterations against release_5's 36; markers at the trunk edges beside the M7 pairs and the north-west partition and in the north-east square; no extraction
release_6,2026-12-24,69434ec,ege_top,detailed route (release run; stopped by the kernel out of memory in iteration 12),-0.09687,-45.810,+0.0098,0,73,120690,global route figures; 15 extra global-route iterations; worst path from the north-east square (28.3 fF on a net spanning 24 um); detailed-route violations 8495 / 377 / 73 after iterations 1 / 5 / 11 (release_5: 327 after 10); router at 41 GB when stopped; partition SIGNOFF PASS with 29 checks (+10.4 ps / +10.7 ps)
top_cts_7,2026-12-25,c2bdf90,ege_top,global route (trial at 4 threads on release_6's placement; useful skew after the tree),-0.02767,-0.265,-0.0028,0,,120690,2744 registers behind 573 leaf buffers; tree -12.22 ps (TNS -91 ps) against -15.93 ps; 1694 hold buffers (700 scan input; 931 port; 63 functional); worst paths id_ready[0] and id_valid[0] to lane 0's gate copies
top_place_3,2026-12-25,c2bdf90,ege_top,global route (trial at 4 and 6 threads; partial blockage at 50% over the trunk's north-east 22 x 20 um during global placement),,,,27,,120690,square 119.7 um2 at freeze against 243.1; tree +0.80 ps with useful skew; global route failed with 27 overflows (GRT-0116) at the trunk's top corners; not in the flow
top_route_6,2026-12-25,c2bdf90,ege_top,detailed route and routed ECO (trial at 10 threads on top_cts_7's global route; by hand),-0.03127,-0.151,+0.0013,0,8,120690,8 metal-spacing markers after 50 iterations in 1 h 18 min (none in the north-east square; release_5: 28 with 13 shorts in 3 h 25 min); peak 34.7 GB; routed -43.4 ps before the ECO's 233 swaps and -31.3 ps after (14 endpoints); slack_correlation: mean 9.5 ps over the worst setup endpoints but WNS 15.7 ps apart (fails)
top_eco_3,2026-12-25,c55a3ea,ege_top,routed ECO (trials at 6 threads on top_route_6's and release_7's routed databases; by hand),,,,,,120690,DRT-1231 retry put in the flow (flow/common/eco_retry.sh); repair_design and repair_timing with sizing and buffering after the swaps stop on RSZ-0074 (global routes reaching 2 of 45 and 1 of 3 pins) also after a fresh global route; 56 such nets in 5 minutes when each is left untouched; without a global route open the swap crashes; rip-up of the 8 nets in release_7's 13 markers gave 318 violations in the first pass and DRT-1231 at result-store SE pins
top_ports_1,2026-12-25,c55a3ea,ege_top,global route (trial at 4 threads on release_7's floorplan; admission logic held below the id_ready pins during global placement),-0.02024,-0.328,+0.0100,0,,120690,routed make-up of id_valid[0] to lane 0's gate copies and of id_ready[0] on top_route_6 (244 ps of trunk crossings); trial tree -1.05 ps against -12.22 ps and 1284 hold buffers against 1448; global route -20.24 ps (issue queues' hash[17]) against release_7's -18.74 ps with TNS -0.33 against -0.10 ns; id_ready[0] +6.7 ps with no crossing; not in the flow
release_7,2026-12-25,c55a3ea,ege_top,sign-off and own scripts (release run),-0.038294,-0.214,+0.003646,0,13,120690,SIGNOFF FAIL with 24 checks passed (setup 8 endpoints fetch_pointer to store_room; clock-pin slew 79.0 ps at TT behind useful-skew BUFx2; 35 slew pins at SS; 13 spacing markers and no short; LVS clean); grt -18.74 ps; route 1 h 13 min at 14 threads with a 45.0 GB peak; ECO 177 swaps no hold buffer; flat timing fails (setup -38.29 ps and bus_in hold -10.71 ps in shift at FF); scan shift four-state and targets pass; partition SIGNOFF PASS 29 checks
top_grt_4a,2026-12-25,44062b5,ege_top,global route (trial at 4 threads on release_7's tree; by hand),-0.09456,-39.663,+0.0027,0,,120690,last repair_design at 35% slew margin after timing repair: 511 misses 636 buffers in 403 nets; legalizing in the north-east corner moved cells up to 29.6 um; against release_7's -18.74 ps; taken out (run record top_grt_4)
top_grt_4b,2026-12-25,e969b22,ege_top,global route (trial at 4 threads on release_7's tree; by hand),-0.09632,-50.527,+0.0085,0,,120690,same at 20% margin: 61 misses 58 buffers; a gradient lane's fanout buffer moved 27.5 um and its register's clock to output went from 94 to 172 ps; taken out (run record top_grt_4)
top_pdn_1,2026-12-25,89be0be,ege_top,detailed route (trial at 8 threads on release_8's global route with the grid rebuilt; by hand),-0.0070,,+0.0038,0,0,120690,M2-M7 stacks at two cuts a layer on the tracks (M3 pads 0.054 um wide against 0.522): 0 markers after 6 iterations in 34 min peak 12.0 GB against release_8's 6 after 49 in 51 min at 14 threads 38.2 GB; sign-off IR VDD 1.49% VSS 1.59% without the partitions' load (scratch build; run record top_pdn_2); taken through ECO (-3.9 ps) and GDS by hand: sign-off routing clean but DRC V4.S.1-2-3 5788 markers; not in the flow (run record top_pdn_1)
release_8,2026-12-25,89be0be,ege_top,sign-off and own scripts (release run; clean clone of e969b22 moved to 89be0be before global route),-0.006547,-0.013,+0.005142,0,6,120690,SIGNOFF FAIL with 25 checks passed (setup 3 endpoints ingress shard to issue queue entry hash; 6 spacing markers; clocks and electrical pass but fail on stale pending rows); grt +0.47 ps; route 51 min at 14 threads peak 38.2 GB; ECO 81 swaps; slack_correlation WNS 14.9 ps apart mean 11.1 ps (fails); flat timing SS setup -6.55 ps FF pass; scan shift four-state spine offset targets pass; partition SIGNOFF PASS 29 checks
top_eco_4,2026-12-25,e98beed,ege_top,routed ECO (trial at 4 threads on release_8's routed database and ECO extraction; by hand),+0.01048,0.000,+0.00238,,,120690,registers at the ends of failing setup paths swapped to SLVT after the gate swaps: 4 flops (launch u_ingress.g_lane[3].shard[0] and three issue-queue hash captures) none undone; setup -6.55 to +10.48 ps hold unchanged; in the flow at e98beed (run record top_eco_4)
top_pdn_2,2026-12-25,e98beed,ege_top,sign-off (trial on release_8's global route with the grid rebuilt; route ECO final GDS and sign-off by hand in a scratch clone),+0.0075,0.000,+0.0043,0,0,120690,M2-M7 stacks at two cuts a layer 0.096 um apart (V4 72 nm against 33; M3 pad 0.090 um): 0 markers after 5 iterations in 26.5 min at 8 threads peak 11.9 GB; ECO 75 gate and 3 register swaps; sign-off 28 of 30 checks pass incl. slack routing drc lvs ir clocks electrical; levels and record fail because the scratch build has no partition sign-off run (power 35.6 mW without the partitions so its IR figure 1.49%/1.59% leaves them out) (run record top_pdn_2)
top_route_7,2026-12-25,e2f577c,ege_top,detailed route (trial at 8 threads on release_9's global route with a free site beside the trunk's endcaps; by hand; stopped after 33 iterations),,,,0,4,120690,1593 cells moved one site or more; 3 M2 spacing markers against u_shard1 at x 115.182 to 115.195 um left as in release_8 and release_9 plus one M3 short with VDD; cells against the endcap are not the cause; not in the flow (run record top_route_7)
release_9,2026-12-25,e98beed,ege_top,sign-off (release run; clean clone of e98beed resumed at e2f577c after the routed ECO stage's retry fault),+0.0083,0.000,-0.0031,0,2,120690,partition SIGNOFF PASS 29 checks; top SIGNOFF FAIL 25 passed (routing slack clocks electrical); setup met at every corner (+8.3 ps SS); port skew 62.0 ps on 9 port registers; flat timing SS pass FF hold fail (func -3.10 ps shift -13.02 ps at fetch_credit[2]); spine offset scan shift four-state pass; targets 11 of 11; hold -3.1 ps on 2 endpoints at FF (bus station q[50]); 17 slew pins at FF on one scan-enable net (338.1 ps); 2 M2 markers at u_shard1's edge; IR 1.52% 1.35%; LVS pass; cts +0.78 ps; grt -21.79 ps; route 27 min router time at 14 threads peak 13.2 GB; ECO 76 swaps 4 hold buffers second attempt; slack_correlation WNS 2.0 ps apart mean 14.2 ps (fails) (run record release_9)
top_eco_5,2026-12-25,018ccd6,ege_top,routed ECO final and sign-off slack electrical routing (trial at 8 threads on release_9's routed database; by hand in a scratch clone),+0.0094,0.000,+0.00079,0,2,120690,ECO reads its extraction per corner: sees u_bus_station1.q[50] at -3.10 ps and adds 5 hold buffers; DRT-1231 retry on its second attempt; sign-off hold +0.79 ps setup +9.4 ps met; slew on the scan-enable net 13 pins at SS 17 at FF (346.8 ps); 2 markers (run record release_9)
top_cts_8,2026-12-26,9155a46,ege_top,global route (trial at 8 threads on release_10's placement; tree and global route stages by hand in a scratch clone),+0.0034,0.000,+0.00958,0,,120690,clock-gate test-enable nets split into clusters of at most 24 SE pins behind a BUFx4 (117 buffers on 8 nets); worst SE pin slew 94.4 ps against 184.0 ps; no SE net over 24 loads against 24 (largest 99); setup +3.40 against +10.12 ps on placement-estimated wires (run record top_cts_8)
top_cts_9,2026-12-26,9bbf76a,ege_top,tree (trial: the port window step applied by hand at 8 threads to release_10's tree database),,,,,,120690,port registers more than 35 ps before the mean at SS moved behind a BUFx4 in up to three rounds: 203 registers over 35 ps (worst -47.1 ps) to none (worst -34.8 ps) with 53 buffers; flow-mode hold -11.09 ps before the repair that follows; not routed (run record top_cts_9)
release_10,2026-12-26,7d7aafa,ege_top,sign-off (release run on a clean clone; unfinished at landing: top sign-off reported through routing; own scripts flat timing and spine offset run by hand on its build),+0.00601,0.000,+0.00083,0,1,120690,partition SIGNOFF PASS 29 checks; top sign-off slack 36 of 36 pass; electrical open on its pending row (9 pins on net18479 at SS in the final report worst 390.1 ps); routing open on its pending row (1 M2 marker at u_shard1 edge); DRC LVS IR power gatesim pass; clocks goals not reported at landing; flat timing SS pass FF func pass shift hold -5.95 ps at fetch_credit[2]; spine 13.5-22.2 ps after the partitions at FF; grt -16.22 ps; route 1 h 07 min at 14 threads peak 13.2 GB; ECO 370 VT and 23 register swaps no hold buffer +6.01 ps (run record release_10)
latency_1,2026-12-26,f817a08,ege_top,testbench trial (admission constant 7; not landed),,,,,,,test=workload 3.159 lookups/cycle on 512 random IDs and 3.151 on 128 IDs a shard against 3.288 and 3.284 at constant 8; test=peak 4.000; result 10 cycles after its ID against 11; pipeline model bound of 5 holds (run record latency_1)
top_grt_5,2026-12-26,db4d0b9,ege_top,global route (trial at 8 threads in a scratch clone on the release_10 RTL; placement tree and global route),-0.11079,,+0.00173,0,,120690,flow hold budget -20 ps on every core input: 2007 hold buffers at the tree (1206 from input ports against 741) and 2145 at global route; grad_data[26] -110.79 ps behind four hold buffers against -16.22 ps in release_10; 38 slew pins at SS; kept to fetch_credit and bus_in (run record top_grt_5)
release_11,2026-12-26,9113548,ege_top,sign-off (release run on a clean clone of b718cc4 advanced to 3b6a07a and to 9113548 before the top global route; unfinished at landing: top sign-off reported through routing; own scripts flat timing and spine offset run by hand on its build),+0.00856,0.000,-0.00006,0,0,120690,partition SIGNOFF PASS 29 checks; top slack 34 of 36 (hold -0.062 ps at FF on one scan path lk_hash[32] to lk_hash[56]/SI); electrical and routing clean (their pending rows stale); gatesim lvs power ir rtl mutants drc pass; clocks goals not reported; flat SS pass FF func hold -0.06 shift hold +1.48 ps; route 2 markers cleared by the ECO incremental route (0 after 46 iterations); ECO +10.01 ps 2 hold buffers DRT-1231 retry passed (run record release_11)
top_eco_6,2026-12-26,9113548,ege_top,sign-off slack only (trial: one register swapped to RVT by hand on release_11 final database in a scratch copy),+0.007992,0.000,+0.00129,0,,120690,launching register of the one hold miss to SDFHx1 RVT (685 ps setup at its output): sign-off slack 36 of 36 pass setup +7.99 ps hold +1.29 ps; in-flow swap procedure not kept (run record top_eco_6)
release_12,2026-12-26,b2a662b,ege_top,sign-off (release run on a clean clone; advanced to 63c738b before the top sign-off for run records and pending rows only),+0.003809,0.000,+0.004331,0,2,120690,partition SIGNOFF PASS 29 checks; top SIGNOFF OPEN 27 passed open routing (2 M2 markers bus_center[373] at u_shard1 edge) and goals (latency 11); setup +3.81 ps hold +4.33 ps port skew 39.9 ps clock slew 52.4 ps drop 1.54%/1.40%; flat timing SS pass FF func pass FF shift hold -0.70 ps at grad_valid[2]; scan shift fourstate targets 11 of 11 pass; grt -35.08 ps; route 30 min 2 markers; ECO hold margin 3 ps 80 VT swaps 2 hold buffers +10.13 ps (run record release_12)
top_eco_7,2026-12-26,63c738b,ege_top,routed ECO trial (scratch copy of release_12's ECO database; stopped),,,,,91,120690,36 nm M2 obstruction along every partition edge added after routing and net bus_center[373] routed again: the band overlapped existing M2 wires and the first iteration found 91 violations (40 M2 shorts); stopped (run record release_12)
top_route_8,2026-12-27,d293995,ege_top,detailed route (release_12 global route with an M2 keep-out from the west partitions' east edge into the first M3 track's via pad; 14 threads; stopped in iteration 26),,,,0,4,,the router still dropped bus_center[373] to M2 on the first track: 2 spacing markers plus 2 shorts with the keep-out from the 7th iteration on; not in the flow (run record top_route_8)
top_grt_6,2026-12-27,8900b68,ege_top,global and detailed route (trial by hand on release_12's tree; 1 um column beside the west partitions' east edges at 0.6 on M2 and M3; 5 and 6 threads),-0.02556,-0.02556,+0.01004,0,0,120690,global route -25.56 ps against -35.08 ps; detailed route clean after 12 iterations in 56 min against release_12's 2 markers to the cap; not yet in a release (run record top_grt_6)
release_13,2026-12-27,ced7604,ege_top,sign-off (release_12's clone and build; stages up to detailed route reused unchanged; routed ECO on at ced7604; top sign-off at b16619c),+0.008400,0.000,+0.004331,0,2,120690,partition SIGNOFF PASS 29 checks; top SIGNOFF OPEN 27 passed open routing (release_12's 2 M2 markers bus_center[373] at u_shard1 edge) and goals (latency 11); ECO with grad_valid hold budget 10 ps shorter added 3 hold buffers; flat timing met at both corners (FF shift hold +3.09 ps); port skew 39.9 ps; clock slew 52.4 ps; IR 1.562/1.415%; mutants 29 of 30 (17 caught by test=core_reset); own steps pass (run record release_13)
top_route_9,2026-12-27,144f4af,ege_top,sign-off of routing slack electrical and parasitics only (scratch build by hand at the flow's thread counts on release_13's tree: global route with the edge column, detailed route, routed ECO, final),+0.009719,,+0.005228,0,0,120690,detailed route clean after 12 iterations; ECO 85 VT swaps and 4 hold buffers with a clean incremental route; sign-off routing 0 violations 0 shorts 0 opens; other checks not run; routing pending row removed after it (run record top_grt_6)
bench_snapshot_1,2026-12-27,9f4fd0e,ege_top,testbench runs by hand (the twelve runs on the RTL and on the RTL with the SNAPSHOT write's wait condition inverted),,,,,,,RTL 12 of 12 pass; with the fault 0 of 12 pass on the counter-read and SNAPSHOT_BUSY check against 12 of 12 with the testbench of 1e7e9e4 (run record mutants_6)
