run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
lfc_bank_place_1,lfc_bank,place,83.2,0.0,not run,0,not run,4625,3c2df0a,first bank placement at SS with ideal clocks; 1004 tracks over the adjusted route capacity and none over the real one; utilization 42.6%
lfc_bank_place_2,lfc_bank,place,78.7,0.0,not run,3210,not run,4643,488a063,trial floorplan not committed: north pair on the west column over a 9.2 um exit; 3210 tracks over the adjusted capacity and 135 gcell edges short of real tracks in the exit; utilization 53.9%
lfc_bank_place_3,lfc_bank,place,75.6,0.0,not run,976,not run,not recorded,488a063,trial floorplan not committed: 13.5 um exit on an 88.1 x 97.7 um core; excess in the exit and in the die margin over the north pair
lfc_bank_place_4,lfc_bank,place,85.9,0.0,not run,403,not run,not recorded,488a063,trial floorplan not committed: lone north macro over the west column; logic in the dead-end corner routed over the north row; utilization 53.0%
lfc_bank_place_5,lfc_bank,place,106.2,0.0,not run,1,not run,4619,08c3c20,8 um channels and 13 um exit with a soft blockage in the west channel; 1 track over the adjusted capacity and none over the real one; utilization 53.8% on an 88.6 x 97.2 um core
lfc_bank_cts_1,lfc_bank,cts,not run,not run,not run,not run,not run,not recorded,08c3c20,macro clocks hung on data nets by a wrong leaf test; hold repair stopped at its buffer cap (RSZ-0060)
lfc_bank_cts_2,lfc_bank,cts,-6.0,-12.4,-66.5,not run,not run,not recorded,08c3c20,macros on the nearest ungated leaf 24 to 53 um away and 140 ps late; 2958 hold buffers 9.05% of cell area; port registers skewed by setup repair
lfc_bank_cts_3,lfc_bank,cts,0.4,0.0,0.4,not run,not run,not recorded,08c3c20,own BUFx4 per macro and tree skew held; kit hold cells freed; 2679 hold buffers 6.67%
lfc_bank_cts_4,lfc_bank,cts,0.7,0.0,1.8,not run,not run,not recorded,08c3c20,taps on clock-gate pins too; 2339 hold buffers 5.78%; macro buffer slew 164 ps
lfc_bank_cts_5,lfc_bank,cts,0.5,0.0,2.1,not run,not run,not recorded,08c3c20,BUFx16f per macro; latest macro clock 269 ps at SS; 2156 hold buffers 5.35%
lfc_bank_cts_6,lfc_bank,cts,10.5,0.0,-0.2,not run,not run,4813,99e5fa4,hold repair keeps the 10 ps setup margin; 2132 hold buffers 143 um2 5.29% of cell area; tree 182 to 193 ps with 10.6 ps skew at SS
lfc_bank_route_1,lfc_bank,route,2.2,0.0,4.8,0,0,not recorded,99e5fa4,stopped at fill: no SLVT fillers given (DPL-0050); slack is the routed repair's last round
lfc_bank_route_2,lfc_bank,route,1.8,0.0,6.1,0,0,4877,07ff063,M2-M5 with fill of every flavour; 0 router violations; slack on the flow's extraction over SS and FF
lfc_bank_signoff_1,lfc_bank,route,4.2,0.0,6.3,0,0,4817,07ff063,sign-off timing and layout on route_2 with a scratch design file: slack clocks sdc constrained exceptions routing macros grid placement pass; electrical fails on 6 ports that meet logic; power and ir need the bench
lfc_bank_route_3,lfc_bank,route,2.4,0.0,3.9,0,0,4874,e6335ea,16 ports buffered at placement; 0 router violations; slack on the flow's extraction over SS and FF
lfc_top_place_1,lfc_top,place,-174.9,-8188.3,-15.1,not recorded,not run,not recorded,uncommitted,first top placement on a placeholder bank abstract; plan floorplan 254.4 x 238.7 um with a 40 um arm and 2.16 um channels; worst paths scan feed-throughs of the placeholder's budget model
lfc_top_place_2,lfc_top,place,-166.9,-25766.3,-16.2,not recorded,not run,not recorded,uncommitted,10.8 um port channels and high-effort synthesis (38989 cells); fences empty because the scan swap came after them; clC_dlv_ready fan-out spread over 100 um
lfc_top_place_3,lfc_top,place,-121.0,-1902.9,not recorded,0,not run,not recorded,uncommitted,pins split into delivery and push windows; fences still empty
lfc_top_place_4,lfc_top,place,-69.8,-1934.6,-16.2,285309,not run,not recorded,uncommitted,fences filled with registers and their input gates; central logic squeezed between the stage fences and the macros
lfc_top_place_5,lfc_top,place,-100.5,-3750.0,not recorded,109682,not run,not recorded,uncommitted,fences take gates on both sides; stage strips 7 um
lfc_top_place_6,lfc_top,place,-29.1,-179.5,not recorded,32930,not run,not recorded,uncommitted,delivery fence on the output buffer only; overflow over the descriptor macros
lfc_top_place_7,lfc_top,place,-8.3,-32.2,not recorded,26124,not run,not recorded,uncommitted,macro comb one M5 finger every 2.16 um in place of 0.576 um
lfc_top_place_8,lfc_top,place,-71.7,-1175.7,not recorded,3368,not run,not recorded,uncommitted,routability-driven global placement
lfc_top_place_9,lfc_top,place,-128.4,-6420.4,not recorded,3570,not run,not recorded,uncommitted,placement effort high; taken back
lfc_top_place_10,lfc_top,place,-76.7,-5805.2,not recorded,16,not run,not recorded,uncommitted,routed bank views (90.8 x 99.4 um); 48 um arm; die 234.6 x 246.2 um; push control and headers in the channels far from the arbiter and router
lfc_top_place_11,lfc_top,place,-202.3,-11344.0,not recorded,11,not run,not recorded,uncommitted,push line and header registers out of the push fences; arbiter drifted west
lfc_top_place_12,lfc_top,place,-262.2,-1898.2,not recorded,not recorded,not run,not recorded,uncommitted,push header registers out of the push fences; slot state still in the channels
lfc_top_place_13,lfc_top,place,25.9,0.0,-11.3,3890,not run,9382,3da3228,push fences on the beat slots only and a fence for the arbiter free lists and router at the crossing; 59150 cells after repair; overflow at the die corners beyond the push pins
lfc_bank_signoff_2,lfc_bank,route,3.7,0.0,4.2,0,0,4814,e6335ea,whole sign-off on route_3 with a stand-in design file and no bench: drc lvs equiv rtl timing and layout pass; electrical fails on done_valid[0-3] in_valid and one more because repair removed or bypassed the port buffers; drc 11522 markers in 8 stock rules
lfc_bank_route_4,lfc_bank,route,-0.3,-0.3,5.5,0,0,4846,dc7d00f,port buffers kept by dont_touch and added again before detailed routing; 2058 hold buffers 5.20% of cell area; slack on the flow's extraction
lfc_bank_signoff_3,lfc_bank,route,0.8,0.0,6.3,0,0,4846,dc7d00f,sign-off electrical and slack on route_4 (built in scratch): port check passes; worst setup and hold are the snoop inputs
lfc_top_place_14,lfc_top,place,38.7,0.0,-11.3,0,not run,9736,6badefd,soft blockages over the dead-end channel corners and side channels; 60283 cells after repair; estimates on the routed bank's slow view and typical-only macros
lfc_top_flat_1,lfc_top,htree,-420.9,-15366.7,-416.8,not run,not run,not recorded,uncommitted,flat trial on placement-estimated top wires with four routed banks (scripts b463fb1); taps within 4.6 ps; top trees reach 725.8 ps against a 328.7 ps partition mean; partition-to-top hold -141.8 ps; 1395 port budgets missed at SS
lfc_top_place_15,lfc_top,place,14.3,0.0,-9.7,9,not run,not recorded,uncommitted,push slot clock gates fenced with the beat slots; taken back after clock run 3
lfc_top_cts_1,lfc_top,cts,-448.9,-21374.2,-345.1,not run,not run,not recorded,uncommitted,first H-tree on placement 14; six taps within 2 ps at SS; push slot gates drive data at the pins and headers at the centre; latest clock 775.8 ps
lfc_top_cts_2,lfc_top,cts,-448.9,not recorded,not recorded,not run,not run,not recorded,uncommitted,tree builder allowed to clone clock gates; no clone made
lfc_top_cts_3,lfc_top,cts,-562.3,-37923.5,-447.2,not run,not run,not recorded,uncommitted,on placement 15; latest clock 881.4 ps at the push slot headers
lfc_top_cts_4,lfc_top,cts,-389.7,-21428.7,-298.3,not run,not run,not recorded,4e7b407,each clock gate moved to the middle of its registers before the tree; latest clock 718.3 ps; six register groups past 590 ps; no repair after the tree
lfc_bank_signoff_4,lfc_bank,route,0.8,0.0,6.3,0,0,4785,dc7d00f,whole sign-off on route_4 with the committed configuration: 21 checks pass with drc lvs equiv rtl timing and layout; bench gatesim coverage mutants power and ir could not build the bench (no model of the descriptor-queue macro); record has no row
lfc_bank_signoff_5,lfc_bank,route,6.6,0.0,-0.7,0,0,not recorded,dc7d00f,sign-off bench power ir slack electrical on route_5 (straps 2.7 um apart; scratch build): drop 0.41% passes; hold misses by 0.65 ps on 7 snoop inputs at FF
lfc_bank_route_5,lfc_bank,route,7.0,0.0,-0.8,0,0,not recorded,ca20b2d,M5 straps 2.7 um apart; 1969 hold buffers 4.96% of cell area; 241 tracks over the adjusted route capacity and none over the real one; slack on the flow's extraction
lfc_bank_eco_1,lfc_bank,eco,5.6,0.0,1.0,0,0,4828,ca20b2d,ECO round on route_5 with the flow's extraction: 3 hold buffers; 3062 nets rerouted; 0 router violations
lfc_bank_signoff_6,lfc_bank,eco,6.5,0.0,-0.6,0,0,4768,ba2f597,whole sign-off on eco_1: 25 checks pass (drc 0 violations with 17781 stock markers; drop 0.41%; clock latency 171 ps skew 20.5 ps port skew 7.3 ps); slack fails hold at FF by 0.57 ps on 6 snoop inputs; gatesim fails from a random start at cycle 1; record has no row
lfc_bank_eco_2,lfc_bank,eco,7.0,0.0,8.1,0,0,not recorded,7a8af7c,ECO round with SLVT hold cells alone and setup repair only on misses: 16 hold cells and 26 nets rerouted; slack on the flow's extraction
lfc_bank_signoff_7,lfc_bank,eco,6.5,0.0,6.2,0,0,4771,7a8af7c,sign-off slack electrical routing placement on eco_2 (scratch build identical to the flow's): all pass
lfc_top_place_16,lfc_top,place,63.1,0.0,not recorded,6583,not run,not recorded,uncommitted,push slot gates split in the RTL; 16 top scan chains stitched by location and 811 port buffers; placed again after them; overflow at the descriptor macros' outer ends
lfc_top_place_17,lfc_top,place,69.2,0.0,not recorded,3104,not run,not recorded,uncommitted,chains and port buffers added without placing again; overflow still at the macros' outer ends where the delivery fences end
lfc_top_place_18,lfc_top,place,40.2,0.0,-11.6,13,not run,10024,uncommitted,each port buffer joins its register's fence; 66968 instances with taps; estimates on a copy of the routed bank's views and typical-only macros
lfc_top_cts_5,lfc_top,cts,not recorded,not recorded,not recorded,not run,not run,not recorded,uncommitted,scratch on placement 16; each late clock gate moved to an earlier net of the tap trees; ungated registers 362.8 ps; top registers 331.8 to 655.4 ps
lfc_top_cts_6,lfc_top,cts,not recorded,not recorded,not recorded,not run,not run,not recorded,uncommitted,scratch; gates split into groups of 48 and then moved; 200 gates on the tap nets; top registers 423.5 to 785.0 ps
lfc_top_cts_7,lfc_top,cts,0.2,0.0,11.8,not run,not run,not recorded,uncommitted,scratch; each tap split into a register tree and a gate tree; ungated 383.5 gated 525.4 ps; hold buffers 9.70%
lfc_top_cts_8,lfc_top,cts,3.6,0.0,10.4,not run,not run,not recorded,uncommitted,scratch; LVT BUFx8 to BUFx16f and groups of 32; ungated 379.8 gated 493.7 ps; hold buffers 8.79%
lfc_top_cts_9,lfc_top,cts,not recorded,not recorded,not recorded,not run,not run,not recorded,uncommitted,scratch; gate tree root on the tap's stub with a buffer every 40 um; ungated 442.4 gated 573.0 ps
lfc_top_cts_10,lfc_top,cts,not recorded,not recorded,not recorded,not run,not run,not recorded,uncommitted,scratch; groups of 16 driven directly and each gate one level up; top registers up to 1558.1 ps
lfc_top_cts_11,lfc_top,cts,5.9,0.0,-1.0,not run,not run,not recorded,uncommitted,scratch; level balancing asked of the tree builder; ungated 373.1 gated 492.2 ps; hold buffers 8.69%
lfc_top_cts_12,lfc_top,cts,not recorded,not recorded,not recorded,not run,not run,not recorded,uncommitted,scratch; no split with level balancing; ungated 359.0 gated 524.3 ps
lfc_top_cts_13,lfc_top,cts,12.3,0.0,14.6,not run,not run,not recorded,uncommitted,scratch; gate tree from the tap's stub in clusters of 6 within 30 um and groups of 32; ungated 378.4 gated 484.2 ps; hold buffers 8.57%
lfc_top_cts_14,lfc_top,cts,-9.2,-14.6,-207.5,not run,not run,not recorded,uncommitted,scratch; as 13 with groups of 16; ungated 364.2 gated 458.6 ps; hold repair stopped with 3.02%
lfc_top_cts_15,lfc_top,cts,-13.6,-149.7,-150.6,not run,not run,not recorded,uncommitted,scratch; clusters of 12 within 50 um and groups of 16; ungated 365.4 gated 457.1 ps; hold repair stopped with 7.47%
lfc_top_cts_16,lfc_top,cts,-13.8,-85.0,-177.5,not run,not run,not recorded,uncommitted,scratch; clusters of 30 within 80 um; top registers up to 591.8 ps; hold repair stopped with 5.89%
lfc_top_cts_17,lfc_top,cts,-611.5,-1092302.0,-958.7,not run,not run,not recorded,uncommitted,scratch; gates fed through buffers hung higher in the tree aimed at 333 ps; all on the tap nets; gated 1157.1 ps
lfc_top_cts_18,lfc_top,cts,-222.0,-25588.5,-186.3,not run,not run,not recorded,uncommitted,scratch; the same aimed at the ungated mean; 66 feed buffers on 8 nets; ungated 494.6 gated 528.9 ps
lfc_top_cts_19,lfc_top,cts,-4.5,-16.8,-7.5,not run,not run,11081,d1bd875,run 13 in the flow on placement 18; taps 172.4 to 174.3 ps at SS and 82.9 to 84.5 at FF; ungated 367.6 gated 450.6 ps; registers 350.2 to 563.7 ps; 13194 hold buffers 9.33%
lfc_top_route_1,lfc_top,route,not recorded,not recorded,not recorded,4690 edges,not run,not recorded,f8008ff,on clock run 19; global route failed with 25% reserve on every layer: 5073 nets across the horizontal arm's edge against 4265 tracks
lfc_top_route_2,lfc_top,route,-374.7,-206888.7,-43.3,14,not run,not recorded,uncommitted,no reserve on M6 and M7 and 10% below failed at the crossing; none on any layer left 14 tracks; repair on global routes made setup worse through hold buffers at the push beat slots; stopped in detailed routing
lfc_top_cts_20,lfc_top,cts,8.2,0.0,14.7,not run,not run,10793,uncommitted,scratch; each gate split into ICGx4 copies of at most 24 registers driving them without a tree; gated 424.8 ps; registers 350.2 to 475.0 ps; hold buffers 7.78%
lfc_top_cts_21,lfc_top,cts,8.2,0.0,14.7,not run,not run,10793,uncommitted,run 20 in the flow on placement 18; taps 172.4 to 174.3 ps at SS and 82.9 to 84.5 at FF; 10995 hold buffers 7.78%
lfc_bank_signoff_8,lfc_bank,eco,6.5,0.0,6.2,0,0,4771,59cf212,whole sign-off on eco_2 with --record: 26 checks pass (drc 0 with 17677 stock markers; drop 0.41%; clock latency 171 ps skew 20.6 ps port skew 7.3 ps slew 38 ps); gatesim fails from a random start at cycle 1 on the synthesized netlist too
lfc_top_route_3,lfc_top,route,-64.5,-4571.1,-25.8,8,221836,not recorded,d3c1a64,on clock run 21 with no reserve on any layer; detailed routing did not converge (282771 then 187312 to 295895 to 221836 violations) at the crossing and the macros' pin sides; stopped in its sixth iteration
lfc_top_place_19,lfc_top,place,40.6,0.0,not recorded,0,not run,not recorded,uncommitted,vertical arm 56 um and horizontal arm 34 um; die 242.4 x 254.9 um; 34.7% of the die above what detailed routing can fill against 40.8%; scratch folder with the committed scripts
lfc_top_cts_22,lfc_top,cts,12.8,0.0,-120.2,not run,not run,10279,uncommitted,clock run 21 on placement 19; taps 177.6 to 180.5 ps at SS and 85.9 to 88.2 at FF; registers 369.3 to 486.3 ps; hold repair found no room in the rows after 2354 buffers (1.79%)
lfc_top_route_4,lfc_top,route,-55.7,-8054.3,-96.0,0,2004,not recorded,d4f311b,placement 19 and clock run 22 in a scratch folder; detailed routing capped at 1500 s converged from 57504 to 2004 violations; the flow's extraction refuses the layout (640 faults) so no stage timing and no ECO round; slack is the repair on global routes
lfc_top_flat_2,lfc_top,route,-62.0,-453.2,-117.4,0,2004,not recorded,d4f311b,flat timing of route 4 with four routed banks on sign-off parasitics: hold -99.2 ps at FF; taps 3.7 ps apart at SS and 3.6 at FF; insertion 436.8 ps; skew 131.0 ps at SS and 97.2 at FF; hold out of the partitions +63.7 ps; 1622 bank port budgets missed at SS
lfc_top_signoff_1,lfc_top,route,-39.2,-1874.0,-95.0,0,2004,not recorded,64aa006,sign-off timing and layout on route 4 (scratch): placement grid macros corners pass; slack fails (hold -81.8 ps at FF on 2597 push data inputs); electrical fails on 71 split-gate scan enables and 671 port buffers; equiv crossings power ir parasitics stop on a wire and an instance both named clock_branch_east; lvs cannot find the banks in the merged GDS
lfc_top_cts_23,lfc_top,cts,6.3,0.0,14.7,not run,not run,10554,uncommitted,scratch on placement 19 with the net naming fix and repair_design after the gate split (314 buffers in 288 nets); registers 363.2 to 484.0 ps; taps 2.9 ps apart at SS and 2.3 at FF; 8337 hold buffers 6.11%; not routed
lfc_bank_signoff_9,lfc_bank,eco,6.5,0.0,6.2,0,0,4771,ae45b62,whole sign-off on the same ECO stage after the bench tracker fix: SIGNOFF PASS with 27 checks; gatesim 22 of 22; drop 0.41%; utilization 56.1%
lfc_top_route_5,lfc_top,route,-10.1,-20.4,-6.9,0,1334,not recorded,40a7cee,clock run 23 on placement 19 (hold +14.7 ps after the tree; 8337 hold buffers 6.11%); detailed router capped at 1500 s left 1334 violations mostly on M4; slack is the repair on global routes; extraction refuses the layout
lfc_top_signoff_3,lfc_top,route,36.6,0.0,-7.0,0,1334,not recorded,40a7cee,"sign-off timing and flat timing on route 5: sign-off setup met and hold -2.3 ps at FF on one scan path; flat setup +36.6 ps and hold -0.9 ps at SS and -7.0 ps at FF; skew 132.6 ps; 1381 partition budgets missed, mostly the banks' minimum output delays"
lfc_top_signoff_2,lfc_top,route,-41.0,-2071.0,-92.6,0,2004,not recorded,9654a9f,whole sign-off on route 4 with the H-tree nets renamed in a DEF copy: size design placement bench coverage rtl grid macros corners gatesim pass; ir 10.2% VDD and 5.4% VSS; lvs cell check fails on the mirrored banks; routing and drc had not reported at the end of the session
lfc_top_lvs_1,lfc_top,route,not run,not run,not run,0,1334,not recorded,a839efc,lvs alone on route 5 streamed with every LEF named in full: the mirrored bank copies now at their places; lfc_bank still not drawn as in its GDS so nothing traced
ci_2,ci,ci,not run,not run,not run,not run,not run,not recorded,0d7d982,".ci/run in a fresh clone with HOME unset: 12 steps pass in 1100 s (run 1 at 9880e6d failed only the top chain shift, since moved to make signoff)"
lfc_top_lvs_2,lfc_top,route,not run,not run,not run,0,1334,not recorded,65643e8,lvs alone on route 5 streamed with the kit-cell merge fix: lfc_bank now equals its GDS and the cell check passes; traced with 0 opens of 74064 nets and 106 shorts; the named shorts are the router's own Short markers
lfc_top_cts_24,lfc_top,cts,21.2,0.0,14.8,not run,not run,10671,uncommitted,M8 and M9 2 um at 6 um with eight-row stacks; comb finger 0.58 um from the pin edge; rows inset two rows at the north and south edges; registers 367.6 to 469.7 ps; 8461 hold buffers 6.03%
lfc_top_route_6,lfc_top,route,-8.1,-14.6,-11.7,0,7280,not recorded,uncommitted,on clock run 24; none of the violations at the macros' pin edges or the die edges; all in the vertical arm where the stacks to the dense M8 close about a fifth of M6; not converging (3919 then 7494 to 7280) and stopped
lfc_top_cts_25,lfc_top,cts,30.2,0.0,-150.5,not run,not run,10075,uncommitted,as 24 with four-row stacks in the cross; hold repair found no room in the rows after 757 buffers; routing run 7 then stopped in detailed placement 39 sites short
lfc_top_cts_26,lfc_top,cts,-144.8,-1485.8,-126.7,not run,not run,10658,uncommitted,M8 back at 1.6 um every 21.6 um with full stacks and the wide M9 kept; rows still inset; hold repair ran out of room after 1559 buffers; stopped
lfc_top_cts_27,lfc_top,cts,42.7,0.0,7.7,not run,not run,10726,uncommitted,as 26 with the rows given back and the cluster pins kept off the M5 straps in pin placement; 8774 hold buffers 6.12%
lfc_top_cts_28,lfc_top,cts,28.3,0.0,13.7,not run,not run,10234,a7f896b,gate trees built by the clock-tree script and gate copies within 30 um; top registers 359.1 to 410.1 ps and macros 383 ps at SS (partitions about 341); 4832 hold buffers 3.50%
lfc_top_route_10,lfc_top,route,-23.8,-23.8,1.8,0,1464,not recorded,a7f896b,on clock run 28; 522 violations on M4 at the 128x64 macros' pin edges from the macro abstract's supply strips 0.024 um beyond the pins; the rest in the vertical arm's west half; slack is the repair on global routes; make signoff from a clean checkout gave the same violation counts
lfc_top_route_11,lfc_top,route,-290.1,-37077.4,12.7,0,1292,not recorded,uncommitted,vertical arm widened to 60 um on the same scripts; clock run 29 registers 362.6 to 418.6 ps with 5082 hold buffers; global route setup -300.0 ps from the longer paths across the arm; not kept
lfc_top_cts_30,lfc_top,cts,14.3,0.0,15.0,not run,not run,10214,0730a76,as clock run 28 on the grid with M8 every 10.8 um; 4846 hold buffers 3.58%
lfc_top_route_13,lfc_top,route,-35.6,-35.6,12.3,0,1043,not recorded,0730a76,M8 every 10.8 um with four-row stacks in the cross and eight-row stacks into the partitions; router oscillated 665 1229 540 1043; slack is the repair on global routes
lfc_bank_signoff_10,lfc_bank,eco,6.5,0.0,6.2,0,0,4771,a7f896b,make signoff from a clean checkout: SIGNOFF PASS with 27 checks; the script's summary miscounted the verdict (fixed in 7bbdddc)
lfc_top_signoff_4,lfc_top,route,8.6,0.0,-2.5,0,1464,not recorded,a7f896b,make signoff from a clean checkout on routing run 10: setup and hold met in sign-off; flat hold -2.5 ps at FF; skew 81.9 ps; taps 8.2 ps; drop 2.93% VDD 2.72% VSS; 175 LVS shorts; 85 slew pins; 3 of 11 DRC items pass
lfc_top_signoff_5,lfc_top,route,18.3,0.0,-4.4,0,1043,not recorded,0730a76,make signoff from a clean checkout on routing run 13 (bank SIGNOFF PASS again): top timing met in sign-off; flat hold -4.4 ps at FF; skew 79.5 ps; drop 1.97% VDD 2.06% VSS; 78 LVS shorts; 52 slew pins at SS; the timing audit had not ended at the end of the session
ci_3,ci,ci,not run,not run,not run,not run,not run,not recorded,7cd7739,.ci/run in a fresh clone with HOME unset: 12 steps pass in 954 s
lfc_top_route_9,lfc_top,route,-134.8,-4031.3,-10.0,0,2824,not recorded,8a48da7,clock run 27 (rows given back and pins kept off the straps); repaired on global routes to setup -134.8 ps; stopped at the fourth router iteration with 2824 violations to take the gate trees of clock run 28
lfc_top_reroute_1,lfc_top,route,not run,not run,not run,0,1978,not recorded,uncommitted,scratch on routing run 10: the 935 nets named in its 1464 violations unrouted and routed again; the router oscillated (21532 5469 3841 3573 2517 3050 1321 1978) and was stopped; not kept
lfc_top_route_12,lfc_top,route,not run,not run,not run,0,not run,not recorded,uncommitted,as run 10 with the router's off-track spreading; the first five iterations gave the same violation counts as run 10 (50466 16411 4024 2733 1728) so it was stopped; not kept
lfc_bank_budgets_1,lfc_bank,eco,6.5,0.0,6.2,0,0,4771,8fd724a,hold budgets derived from flat timing of routing run 13 with a 10 ps margin: every bound above 0 (least 4.6 ps on scan_in in shift) so every minimum delay stays 0; shift scan budgets 5000 ps; bank rebuilt byte for byte as at 0730a76 and SIGNOFF PASS with 29 checks; shift setup +4734.8 ps
lfc_top_flat_3,lfc_top,route,18.3,0.0,-4.4,0,1043,not recorded,8fd724a,flat budget check of lfc_bank_budgets_1 on routing run 13 with the rebuilt bank: hold side of the check corrected; 0 of 5624 (func) and 5752 (shift) budgets missed at FF; 60 out_* maximum delays missed at SS in each mode by up to 103.8 ps; 68 ports left out of func and 4 of shift; before 1380 missed at SS and 1320 at FF
lfc_top_macro_pins_1,fakeregfile_128x64 trial,route,not run,not run,not run,0,0,not recorded,48a4441,one descriptor macro routed alone with every pin at a port: 316 markers with the top's settings (77 shapes touching a supply strip); 0 with V3 and V4 barred along the pin edge; a reroute of run 13's 388 macro nets with the bar gave 0 violations on the whole top
lfc_top_route_14,lfc_top,route,not run,not run,not run,0,2657,not recorded,uncommitted,reserves on M2 to M5 in the global route; comb stacks of four rows; port buffers at their ports; inputs repaired for hold 25 ps early; stopped in detailed routing at the fourth iteration when the macro pin fix was ready; 17 port buffers had been put on the die's corner supply pin by a fault in the new step
lfc_top_route_15,lfc_top,route,12.0,0.0,10.8,0,0,47985,c2f6b00,run 14 corrected with V3 and V4 barred along the descriptor macros' pin edges; 5525 hold buffers 4.30%; router converged 54037 14010 3983 ... 23 84 23 ... 0; slack is the flow's extraction after routing
lfc_top_eco_15a,lfc_top,eco,61.9,0.0,-21.3,0,28658,not recorded,c2f6b00,first ECO round on run 15: the setup repair resized 30838 cells on met paths and the legalizer moved others; 38800 nets rerouted and the router stopped at its time limit; slack is the round's first timing; not kept
lfc_top_eco_15,lfc_top,eco,-2.3,-2.3,10.8,0,0,47985,1a1dc84,ECO round with setup repaired only where it misses and unchanged cells locked: nothing to repair and 0 nets rerouted; the route of run 15 kept as it is; slack is the round's last timing on the flow's extraction
lfc_top_route_16,lfc_top,route,-1.4,-1.4,6.3,25,201,47729,a14702e,run 15 with 2.0 um M8 straps for the drop on VSS; 5843 hold buffers; the router stalled at 143 to 201 violations in x 90 to 110 um and y 140 to 160 um beside u_bank0 and was stopped; slack is the repair on global routes; not kept
lfc_top_ir_1,lfc_top,ir,not run,not run,not run,0,not run,not recorded,59898f9,sign-off's drop script on routing run 13 with one resistance scaled at a time: VSS 2.06% as it is; M5 halved 1.63%; M8 halved 1.81%; M8 at 0.8 1.97%; stacks halved 1.92%; M9 halved 1.94%; V8 halved 2.03%
bench_mutants_1,lfc_top bench,bench,not run,not run,not run,0,not run,not recorded,bf4edcc,"the top's four surviving mutants (lfc_top_signoff_6) applied by hand to scratch copies: all eleven runs still pass on each; a double-error sweep over every codeword bit of every word of every bank added to the ecc run kills a neighbouring mutant of survivor 13 but not 13 itself, which no stored word can reach; 96 and 11 are not visible at the pins and 9 needs 2^21 events"
lfc_bank_signoff_11,lfc_bank,eco,6.5,0.0,6.2,0,0,2663.87,59898f9,whole sign-off with --record on the frozen limits (0.5% drop share and the 9100 um2 outline goal): SIGNOFF PASS with 27 checks; die 9019 um2; drop 0.41%
lfc_top_signoff_6,lfc_top,route,22.2,0.0,5.1,0,1157,11014.9,59898f9,whole sign-off with --record of routing run 13 (clean checkout of 0730a76): the timing audit finished in 13241 s and the clocks sdc constrained and exceptions checks passed; levels and ir failed because the bank's run started alongside and the top found no bank run (partitions at 0 mW); routing 1157 markers (604 at the 128x64 pin edges); 78 LVS shorts; the top's first figures row
lfc_top_signoff_7,lfc_top,eco,8.3,0.0,6.5,0,0,11150,48ff444,partial sign-off of routing run 15 with its ECO round on sign-off's parasitics (70 nets rerouted and M8 widened to 2.0 um): routing LVS and drop clean (1.89% and 1.97%); DRC clean on 130 of 650 windows; timing met at SS TT FF in both modes; 55 pins over the slew limit at SS; the audit checks and the RTL-level checks not run
lfc_top_flat_4,lfc_top,eco,20.8,0.0,6.8,0,0,not recorded,48ff444,flat timing and targets on lfc_top_signoff_7: setup +20.8 ps at SS and +187.2 ps at FF; hold +32.1 ps at SS and +6.8 ps at FF; 45 of 5624 partition budgets missed at SS (out_* maximum delays) and none at FF; 18 of 18 targets pass (drop sums 2.297% and 2.286%; skew 77.8 ps; taps 4.3 and 4.1 ps; cells 133261)
lfc_top_eco_17,lfc_top,eco,7.8,0.0,6.9,0,0,not recorded,48ff444,ECO round on run 15's route with sign-off's parasitics of it (lfc_top_signoff_7's earlier partial run): setup -2.5 ps repaired by upsizing and buffering on the failing path; 70 nets rerouted; M8 widened to 2.0 um in place; slack is the round's last timing on the flow's extraction
lfc_top_eco_18,lfc_top,eco,7.8,0.0,6.9,0,0,not recorded,9cd690a,ECO round as lfc_top_eco_17 and also splitting the scan enable tree's nets with over 16 loads across more than 30 um: 236 of 680 nets split with 657 buffers; 963 nets rerouted; no router violation
lfc_top_signoff_8,lfc_top,eco,8.7,0.0,6.5,0,0,not recorded,9cd690a,partial sign-off of lfc_top_eco_18 with the checks of lfc_top_signoff_7: SIGNOFF PARTIAL with 17 passed and electrical open; routing LVS DRC (130 of 650 windows) timing and drop clean (1.89% and 1.97%); 6 pins over the slew limit at SS (55 before) and 1 at TT and FF
lfc_top_flat_5,lfc_top,eco,17.3,0.0,6.8,0,0,not recorded,9cd690a,flat timing on lfc_top_signoff_8: setup +17.3 ps at SS and +187.2 ps at FF; hold +32.1 ps at SS and +6.8 ps at FF; 46 of 5624 partition budgets missed at SS (out_* maximum delays) and none at FF; 18 of 18 targets pass (drop sums 2.297% and 2.286%; cells 133918; top hold buffers 5.45%)
lfc_top_gr_trial_1,lfc_top,global route,not run,not run,not run,9,not run,not recorded,c2f6b00,global route only on routing run 13's clock-stage database: with a 20% reserve on every layer 11009 gcell edges were over (about 1000 tracks in each 10 um square along the horizontal arm's north edge); reserves M2 0.3 M3 0.2 left 33 edges over; M2 M3 0.15 and M4 M5 0.1 left 9 and were taken; on run 16's database a further reserve for the band x 88 to 150 um y 138 to 158 um at the same values left 876 edges over
lfc_top_cells_1,lfc_top,all stages,not run,not run,not run,0,not run,not recorded,93c6896,count of the top's own cells by kind at each stage of routing run 13 (38605 at synthesis to 67610 routed): global placement's timing mode kept 12501 buffers; hold buffers 8311; repair_timing 4460; repair_design 2323
lfc_top_signoff_7a,lfc_top,eco,-2.0,-2.0,6.5,0,not run,not recorded,1a1dc84,partial sign-off of routing run 15 before its ECO round repaired anything: setup -2.0 ps at SS on cl3_push_dst[0]; LVS clean; 54 pins over the slew limit at SS; drop 1.52% and 1.47% with the partitions at 0 mW because its bank run was of another copy of the bank files; stopped during the deck; its parasitics fed lfc_top_eco_17
lfc_top_drc_2,lfc_top,eco,not run,not run,not run,0,0,not recorded,48ff444,sign-off's deck alone with --seed 2 on lfc_top_eco_17's layout: 130 other draws of the die's 650 windows; no marker beyond a stock block's
lfc_top_handoff_1,lfc_top,eco,not run,not run,not run,0,0,not recorded,9cd690a,make handoff on lfc_top_eco_18 and the bank's ECO round: 22 view files; H-tree report taps within 4.9 ps and 4.7 ps; insertion 387.1 ps at SS; skew 78.3 ps and 50.3 ps; the manifest names no commit for the databases because the build folder held stages of earlier commits
ci_4,ci,ci,not run,not run,not run,not run,not run,not recorded,b58154f,.ci/run in a fresh clone with HOME unset: 12 steps pass in 1033 s
ci_5,ci,ci,not run,not run,not run,not run,not run,not recorded,8d071ee,.ci/run in a fresh clone with HOME unset: 12 steps pass in 1067 s
ci_6,ci,ci,not run,not run,not run,not run,not run,not recorded,cbb2fa1,.ci/run in a fresh clone with HOME unset: 12 steps pass in 1116 s
lfc_top_extraction_1,lfc_top,eco,-6.9,not recorded,6.9,0,not run,not recorded,2adf6b8,trial on routing run 15: the router's extraction never reached the timer so every ECO round and view had been timed with no wires (+61.9 ps setup); written to SPEF it read +12.0 ps against sign-off's -6.9 ps; OpenROAD's extraction from the DEF with the kit's cut resistances equalled sign-off's SPEF byte for byte; the bank's views gained up to 100 ps of clock-to-output at SS
lfc_top_eco_19,lfc_top,eco,8.3,0.0,7.2,0,0,not recorded,0b751c8,ECO round on routing run 15 in a scratch build at four threads with the rebuilt bank views and the new extraction: start -4.2 ps setup and +7.1 ps hold; slew repair on the 4 nets over the limit alone (4 resized and 11 buffers) left 0 pins over it where a repair on the whole top had resized 8780 cells and buffered 9142 nets; 986 nets routed again with 0 router violations
lfc_top_place_20,lfc_top,route,-150.4,-12103.2,8.2,9769,92748,not recorded,0b751c8,trial of global placement with -keep_resize_below_overflow 0 from routing run 17's power grid at four threads: 64330 cells placed against 69558 and setup +50.1 ps against +59.0 ps at placement with no overflow; at the route stage's global route 9769 gcell edges over against 19 and setup -150.4 ps after repair; rejected
ci_7,ci,ci,not run,not run,not run,not run,not run,not recorded,8c3c25c,.ci/run in a fresh clone with HOME unset: 12 steps pass in 1024 s
lfc_top_eco_21,lfc_top,eco,17.6,0.0,6.4,0,0,not recorded,0661efe,ECO round on routing run 17 from the release run's routed database in a scratch build at eight threads: the held port buffer of scan_out[35] freed for the slew repair and the scan enable tree repaired with scan_en free (34 pins over before the split); 920 nets routed again with 0 router violations
lfc_top_signoff_10,lfc_top,eco,17.6,0.0,6.4,0,not run,not recorded,0661efe,sign-off with --only electrical slack on lfc_top_eco_21: electrical 13 of 13 and slack 36 of 36 pass; no pin over 320 ps (worst 302.6 ps at SS); the other checks not run
lfc_top_place_21,lfc_top,global route,-30.9,-2829.1,not recorded,28,not run,not recorded,0b751c8,trial of global placement with -keep_resize_below_overflow 0.3 from routing run 17's power grid at four threads: the same placement as the flow's (69558 cells) and the same global route at the route stage; all five timing passes stayed real; stopped at detailed routing
lfc_bank_signoff_12,lfc_bank,eco,6.6,0.0,8.2,0,0,2663,0b751c8,first clean-checkout make signoff for release 1.0 (stopped at the session's end before the top's timing audit): bank SIGNOFF PASS with 27 checks; drop 0.41% on VDD and 0.32% on VSS; 16085 cells placed; power 67.3 mW
lfc_top_route_17,lfc_top,route,12.0,0.0,10.4,0,0,not recorded,0b751c8,routing run of the same clean-checkout make signoff at four threads: setup -30.9 ps on global routes after repair; 0 router violations; route stage +12.0 ps setup and +10.4 ps hold on the router's extraction
lfc_top_eco_20,lfc_top,eco,not recorded,0.0,not recorded,0,0,not recorded,0b751c8,ECO round of the same run on routing run 17: start +18.7 ps setup and +6.3 ps hold; 899 nets routed again with 0 router violations; the held port buffer of scan_out[35] left 1 pin over the slew limit
lfc_top_signoff_9,lfc_top,eco,not recorded,0.0,not recorded,0,0,not recorded,0b751c8,whole sign-off of lfc_top_eco_20 in the same run: 21 checks passed and electrical failed (3 pins over 320 ps at SS: scan_enable60278/A 453.8 ps and port_buffer21377/Y 374.3 ps); the four timing audit checks and levels goals record were still running when the session ended and gave no verdict
lfc_top_flat_6,lfc_top,eco,5.1,0.0,6.4,0,0,not recorded,0b751c8,flat timing on lfc_top_eco_20 with the flow's extraction: setup +5.1 ps at SS and +193.5 ps at FF; hold +35.7 ps at SS and +6.4 ps at FF; 47 of 5624 partition budgets missed at SS (out_* maximum delays; worst u_bank1/out_port[1] 794.1 ps against 650 ps); insertion 408.5 ps and skew 79.0 ps at SS
lfc_top_budgets_2,lfc_top,eco,15.4,0.0,10.3,0,0,not recorded,166ba64,"trial in a scratch clone at four threads, not in the flow: the bank's out_* budget raised from 650 to 800 ps; bank ECO +0.4 ps setup; top global route 101 edges over by 147 tracks, route 68 router violations and ECO 0; flat func SS: setup +5.0 ps, every out_* budget held, 3 other budgets missed (sr_chan[0] 671.6 ps against 650 ps), skew 103.6 ps against 100 ps; 21 pins over the slew limit; rejected"
lfc_top_budgets_3,lfc_top,global route,-15.5,-16.4,-1.6,68,not run,not recorded,18b59c0,trial on lfc_top_budgets_2's bank with the top's flow timed on the budget view (scripts/budget_view.py): placement +37.4 ps and CTS +26.2 ps; global route 57 edges over by 81 tracks at (120 140) um; detailed routing did not converge (323 rising to 6535 and a restart at 118358 after the routed repair buffered 7091 nets) and was stopped
ci_8,ci,ci,not run,not run,not run,not run,not run,not recorded,1e1ba38,.ci/run in a fresh clone with HOME unset: 12 steps pass in 896 s
lfc_top_ready_1,lfc_top,eco,20.4,0.0,not run,0,0,not recorded,166ba64,make ready-paths (commit a1296ac) on release 1.0's layout (routing run 17 with lfc_top_eco_22; the flow's extraction; the bank's views): clC_dlv_ready paths of clusters 0 to 3 meet setup at SS by 20.4 32.6 27.4 and 28.7 ps; 9 to 11 cells with 2 logic gates; 137.0 ps of hold buffers on cluster 0's
lfc_bank_signoff_13,lfc_bank,eco,6.6,0.0,8.2,0,0,2663,166ba64,release 1.0: make signoff from a clean checkout; bank rebuilt in 158 s; SIGNOFF PASS with 27 checks and figures recorded; drop 0.41% on VDD and 0.32% on VSS; 16085 cells placed; power 67.3 mW; the same figures as lfc_bank_signoff_12
lfc_top_eco_22,lfc_top,eco,11.8,0.0,10.4,0,0,not recorded,166ba64,release 1.0's ECO round on routing run 17 at four threads: the figures of lfc_top_eco_21 at eight threads (34 scan-tree pins and scan_out[35] over the slew limit before; 621 buffers on the scan enable; 920 nets routed again with 0 router violations; 0 pins over the slew limit with scan_en free)
lfc_top_signoff_11,lfc_top,eco,17.6,0.0,6.4,0,0,11569,166ba64,release 1.0: whole sign-off with --record: SIGNOFF PASS with 28 checks; timing audit finished in 2 h 35 min; drop 1.89% and 1.97%; DRC on 130 of 650 windows with no marker beyond a stock block's; no slew pin over (worst 302.6 ps); 71308 cells placed; power 341.6 mW with the partitions; four mutant survivors
lfc_top_flat_7,lfc_top,eco,-1.5,-1.5,6.4,0,0,not recorded,166ba64,release 1.0's flat timing and targets: setup -1.5 ps at SS in func on scan_out[33] (sign-off +51.8 ps on the same path) and +194.3 ps at FF; hold +35.7 ps at SS and +6.4 ps at FF; 48 of 5624 budgets missed at SS (out_* maximum; worst u_bank1/out_port[1] 794.1 ps against 650 ps) and none at FF; 18 of 18 targets pass (drop sums 2.297% and 2.287%; cells 135648; skew 79.0 ps)
release_1,both,release,not recorded,not recorded,not recorded,0,0,not recorded,166ba64,make signoff from a clean checkout of commit 166ba64 in 12904 s: both levels SIGNOFF PASS; handoff targets scan shifts and xcheck pass; flat timing fails (48 budgets and 1.5 ps of setup at SS); runs/release_1.rst
lfc_bank_release_1,lfc_bank,eco,6.6,0.0,8.2,0,0,2663,166ba64,signoff run --release on a copy of release 1.0's build: SIGNOFF PASS with 28 checks (record passes)
lfc_top_release_1,lfc_top,eco,17.6,0.0,6.4,0,0,11569,166ba64,signoff run --release on a copy of release 1.0's build taken before the top's figures were recorded: SIGNOFF FAIL on record alone (cell_area_um2 11569 and power_mw 341.61 against the old row's 11015 and 71.101); the other 28 checks pass; not run again
lfc_top_budgets_4,lfc_top,global route,-1.7,-1.7,9.4,850,not run,not recorded,18b59c0,"lfc_top_budgets_3 again with place_density 0.50 instead of 0.60: placement +36.7 ps and CTS +14.3 ps on the budget view; global route 1308 edges over by 1507 tracks (57 by 81 at 0.60), worst at y 140 um from x 100 to 130 um; 850 by 961 after repair with setup -1.7 ps; stopped at global route and rejected"
lfc_top_eco_23,lfc_top,eco,10.9,0.0,10.3,0,0,not recorded,166ba64,"trial ECO round on a copy of release 1.0's routed top with one more step: 11 BUFx2 port buffers of outputs with nets over 100 um sized up to BUFx4f; 970 nets routed again with 0 router violations; flat func setup +6.0 ps at SS (-1.5 ps in lfc_top_flat_7) and +194.3 ps at FF; not adopted, since the release was signed off without it"
ci_9,ci,ci,not run,not run,not run,not run,not run,not recorded,f395a99,.ci/run in a fresh clone with HOME unset: 12 steps pass in 874 s
ci_10,ci,ci,not run,not run,not run,not run,not run,not recorded,06104b2,.ci/run in a fresh clone with HOME unset: 12 steps pass in 802 s
lfc_bank_drc_1,lfc_bank,drc,not run,not run,not run,0,not run,not recorded,166ba64,the flow's KLayout deck run whole on release 1.0's bank GDS at eight threads: stopped after 72 minutes on the front-end rule GATE.ACTIVE.S.4 (line 187 of 561) with no report; the whole top was not attempted; runs/lfc_bank_drc_1.rst
lfc_bank_signoff_14,lfc_bank,eco,6.6,0.0,8.2,0,0,2663,ef2e290,release 1.1: make signoff from a clean checkout; bank rebuilt in 124 s; SIGNOFF PASS with 27 checks and figures recorded; the figures of lfc_bank_signoff_13 to the last digit
lfc_top_route_18,lfc_top,route,14.9,0.0,10.3,0,0,not recorded,ef2e290,routing run of release 1.1 at four threads: the log of routing run 17 up to the global route after repair (19 edges over by 20 tracks; setup -30.9 ps); the detailed router's passes on nets at their slew or load limit ran to the end where run 17's stopped on its wall-clock budget; 0 router violations; +14.9 ps setup and +10.3 ps hold on the router's extraction
lfc_top_eco_24,lfc_top,eco,3.1,0.0,10.3,0,0,not recorded,ef2e290,"release 1.1's ECO round on routing run 18 with the port buffer step: 11 BUFx2 port buffers of outputs with nets over 100 um sized up to BUFx4f; 534 buffers on the scan enable; 854 nets routed again with 0 router violations; 7 pins of push port 1's scan enable tree over 320 ps by at most 0.29 ps with scan_en free (none in either mode)"
lfc_top_drc_1,lfc_top,drc,not run,not run,not run,0,0,not recorded,ef2e290,signoff run --only drc --seed 3 on a copy of release 1.1's build at four cores: 130 of 650 windows; no marker beyond a stock block's; 2454 s
lfc_top_drc_2,lfc_top,drc,not run,not run,not run,0,0,not recorded,ef2e290,signoff run --only drc --seed 4 on the same copy at four cores: 130 of 650 windows; no marker beyond a stock block's; 2377 s
lfc_bank_release_2,lfc_bank,eco,6.6,0.0,8.2,0,0,2663,ef2e290,signoff run --release on a copy of release 1.1's bank build: SIGNOFF PASS with 28 checks (record passes)
ci_11,ci,ci,not run,not run,not run,not run,not run,not recorded,db13563,.ci/run in a fresh clone with HOME unset beside release 1.1's sign-off runs: 12 steps pass in 1103 s
ci_12,ci,ci,not run,not run,not run,not run,not run,not recorded,0a547a9,.ci/run in a fresh clone with HOME unset: 12 steps pass in 907 s
lfc_top_ready_2,lfc_top,eco,19.0,0.0,not run,0,0,not recorded,ef2e290,make ready-paths on release 1.1's layout (routing run 18 with lfc_top_eco_24; sign-off's SS parasitics of lfc_top_signoff_12; the bank's SS view): clC_dlv_ready paths of clusters 0 to 3 meet setup at SS by 19.0 32.5 27.3 and 28.9 ps
lfc_top_signoff_12,lfc_top,eco,20.6,0.0,4.2,0,0,11519,ef2e290,release 1.1: whole sign-off with --record: SIGNOFF PASS with 28 checks; timing audit finished in 2 h 41 min; drop 1.89% and 1.97%; DRC on 130 of 650 windows with no marker beyond a stock block's; no slew pin over (worst 307.8 ps on a scan enable pin); 70740 cells placed; power 341.5 mW with the partitions; the same four mutant survivors
lfc_top_flat_8,lfc_top,eco,20.6,0.0,4.2,0,0,not recorded,ef2e290,release 1.1's flat timing and targets: setup +20.6 ps at SS in func and +198.4 ps at FF; hold +35.9 ps at SS and +4.2 ps at FF; 39 of 5624 budgets missed at SS (out_* maximum; worst u_bank3/out_port[1] 788.7 ps against 650 ps) and none at FF; 18 of 18 targets pass (drop sums 2.297% and 2.287%; cells 135080; skew 79.0 and 62.0 ps)
lfc_top_release_2,lfc_top,eco,20.6,0.0,4.2,0,0,11519,ef2e290,signoff run --release on a copy of release 1.1's build with the committed figures row of release 1.0: SIGNOFF PASS with 29 checks (record 19 of 19 within its bars); 9120 s
release_2,both,release,not recorded,not recorded,not recorded,0,0,not recorded,ef2e290,make signoff from a clean checkout of commit ef2e290 in 12158 s: both levels SIGNOFF PASS; handoff targets scan shifts and xcheck pass; flat timing fails on 39 out_* budgets at SS; signoff run --release passes at both levels; runs/release_2.rst
lfc_top_route_19,lfc_top,route,12.0,0.0,10.4,0,0,not recorded,d7de39f,rebuild of the top at four threads with release 1.1's flow (make top-route): the figures of routing run 17 (0 router violations; +12.0 ps setup and +10.4 ps hold on the router's extraction) since the router's passes on nets at their slew or load limit ended on its wall-clock budget; not signed off whole; runs/lfc_top_drc_4.rst
lfc_top_eco_25,lfc_top,eco,10.9,0.0,10.3,0,0,not recorded,d7de39f,ECO round of release 1.1's flow on routing run 19: the figures of lfc_top_eco_23 (11 output port buffers sized up; 621 buffers on the scan enable; 970 nets routed again with 0 router violations; no pin over the slew limit with scan_en free)
lfc_bank_drc_3,lfc_bank,drc,not run,not run,not run,0,0,not recorded,d7de39f,signoff run --only drc lvs on the rebuilt bank at four cores: both pass; DRC on 36 of 100 windows with 17677 markers in 8 rules that stock blocks break (as release 1.1)
lfc_top_drc_3,lfc_top,drc,not run,not run,not run,0,0,not recorded,d7de39f,signoff run --only drc --seed 5 on lfc_top_eco_25's layout at four cores: 130 of 650 windows; no marker beyond a stock block's; 101944 markers in 14 rules that stock blocks break; 3442 s
lfc_bank_drc_2,lfc_bank,drc,not run,not run,not run,0,0,not recorded,d0b4155,make drc-whole on the rebuilt bank: the flow's deck on all 25 flattened 20 um tiles (2 um halo) in 4386 s at two cores; 39813 markers in 9 rules; none beyond the gcd stock block's and the sign-off draws' (4 LIG.LISD.S.7 inside one TIELOx1 are held only by lfc_top_drc_3's list); black boxes not drawn; an injected 10 nm M2 wire failed the check (M2.W.1); runs/lfc_top_drc_4.rst
lfc_top_drc_4,lfc_top,drc,not run,not run,not run,0,264,not recorded,b079b6e,make drc-whole on lfc_top_eco_25's layout: the flow's deck on all 169 flattened 20 um tiles with black boxes drawn as their LEF pins (84 tiles run again after the first run's 1408 M4.W.3 markers at the bare via landings on the descriptor macros); 431780 markers in 16 rules; FAIL on 264 markers (208 M4.S.2 and 56 M4.W.5) all of which coincide with markers of the register file's LEF pins drawn alone; none from the top's own wiring; runs/lfc_top_drc_4.rst
ci_13,ci,ci,not run,not run,not run,not run,not run,not recorded,d0b4155,.ci/run in a fresh clone with HOME unset: 12 steps pass in 1143 s
ci_14,ci,ci,not run,not run,not run,not run,not run,not recorded,399c648,.ci/run in a fresh clone with HOME unset: 12 steps pass in 833 s
lfc_top_eco_26,lfc_top,eco,not timed,not timed,not timed,0,0,not recorded,63881c8,"trial of the budget ECO round on routing run 19 by hand at four threads: budget view's worst setup -177.7 ps on 524 endpoints before, -1.7 ps after sizing 190 cells; 359 hold buffers taken off shared ends; 1302 nets rerouted with 2 shorts left, cleared by routing their 4 nets again (164 s); not timed after that reroute; runs/lfc_top_eco_26.rst"
lfc_top_flat_9,lfc_top,eco,5.7,0.0,6.3,0,2,not recorded,63881c8,"make flat-timing on lfc_top_eco_26's layout before the reroute of its 2 shorts, on the flow's extraction: setup +5.7 ps at SS and hold +6.3 ps at FF; 0 of 5624 budgets missed in func and 0 of 5752 in shift at SS and FF; least out_* margin 27.1 ps; skew 79.2 ps; runs/lfc_top_eco_26.rst"
lfc_top_drc_5,lfc_top,drc,not run,not run,not run,0,0,not recorded,ba8f734,make drc-whole DRC_RESUME=1 on a copy of lfc_top_drc_4's 169 tile results (no tile run again) with each black box's LEF pins drawn alone and run through the deck per orientation: 431780 markers; 634 inside the two fakeregfile_128x64 (208 M4.S.2; 370 M4.S.3; 56 M4.W.5) each matched to a marker of the pins alone; none of the top's own; PASS in 47 s; over the 10 register file tiles an injected M4 wire 30 nm from a pin failed the check (2 M4.S.2) and the same tiles passed without it (1984 s each at two cores); runs/lfc_top_drc_5.rst
lfc_top_route_20,lfc_top,route,14.9,0.0,10.3,0,0,48291,ee0c56c,"route stage again from routing run 19's clock tree stage at four threads, side by side with run 21, with the detailed router bound by its iteration count (64) and no wall-clock limit: its passes on nets at their slew or load limit ran to the end; 0 router violations; +14.9 ps setup and +10.3 ps hold on the router's extraction, the figures of run 18; first detailed routing 1487 s, route stage 2628 s; runs/lfc_top_route_20.rst"
lfc_top_route_21,lfc_top,route,14.9,0.0,10.3,0,0,48291,ee0c56c,"repeat of routing run 20 on another copy of the same build at the same time: route.def, route.v and the route database identical to run 20's byte for byte, the extraction apart from its date line, the log line for line apart from progress and run time lines; first detailed routing 1483 s, route stage 2630 s; the ECO round of commit 7228d2f on both routes was identical as well (0 router violations after three routing attempts, 2425 s); runs/lfc_top_route_20.rst"
lfc_bank_route_6,lfc_bank,route,7.0,0.0,-0.8,0,0,4829,ee0c56c,"bank route stage again from routing run 19's build at four threads without the router's wall-clock limit: route.def, route.v, database, abstract and the router's SPEF identical to that build's, whose first detailed routing used 35.5 s of its 3000 s limit; first detailed routing 31.5 s, stage 60 s; runs/lfc_top_route_20.rst"
lfc_bank_route_7,lfc_bank,route,7.0,0.0,-0.8,0,0,4829,ee0c56c,"repeat of lfc_bank_route_6 on another copy at the same time: identical to it byte for byte; first detailed routing 31.9 s, stage 59 s; runs/lfc_top_route_20.rst"
