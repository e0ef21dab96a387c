run,netlist,floorplan,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,record
arrangement-rows,probe,rows at 0.40 mm2,global route,,,,11700,,317957,floorplan_arrangement.rst
arrangement-columns,probe,columns at 0.40 mm2,global route,,,,20383,,325468,floorplan_arrangement.rst
rtl-place-1,RTL 453875 um2,rows growth 1.21 density 0.50,detailed placement,,,,,,506582,rtl_first_placement.rst
rtl-place-2,RTL 453829 um2,rows growth 1.31 density 0.50,detailed placement,,,,,,500825,rtl_first_placement.rst
rtl-place-3,RTL 454133 um2,rows growth 1.31 density 0.45,detailed placement,-7.22,-17514,-0.01,,,507419,rtl_first_placement.rst
rtl-place-3b,RTL 454133 um2,rows growth 1.31 density 0.45 test controls on core_clk,detailed placement,-0.43,-2.27,-0.10,,,506693,rtl_first_placement.rst
rtl-cts-1,RTL 454133 um2,as rtl-place-3b,clock tree and repair,-0.39,,0.02,,,536065,rtl_first_placement.rst
rtl-place-4,RTL 454133 um2,rows with 20 um edge channels,detailed placement,-0.56,-2.67,-0.26,,,506697,rtl_first_placement.rst
rtl-grt-1,RTL 454133 um2,as rtl-place-3,global route,,,,47893,,507419,placed_global_route.rst
scan-place-1,RTL 454133 um2 scan flops,rows growth 1.31 density 0.45,detailed placement,-1.93,-15.02,,,,,scan_placement.rst
scan-place-2,RTL 438532 um2 scan flops lane E2 split,rows growth 1.31 density 0.45,detailed placement,0.00,0.00,,,,574477,scan_placement.rst
scan-place-3,RTL 438532 um2 scan flops lane E2 split,rows growth 1.39 density 0.45,detailed placement,0.00,0.00,,,,609559,scan_placement.rst
rtl-grt-2,RTL 438532 um2 scan flops,as scan-place-3 adjustments 0.20 0.20 0.10 0.10,global route,,,,21045,,609559,placed_global_route.rst
rtl-place-5,RTL 454133 um2,rows with output stage fence 300 x 175 um,global placement; detailed placement stalled,,,,,,,rtl_first_placement.rst
fp1-grt,RTL 438532 um2 scan flops,as scan-place-3 density 0.45,global route,0.00,0.00,,36136,,609559,floorplan_rework.rst
fp1b-grt,RTL 438532 um2 scan flops,as scan-place-3 edge strips blocked density 0.55,global route,,,,55008,,,floorplan_rework.rst
fp2-grt,RTL 436530 um2 scan chains,table turned between queues corridor blocked strip 60 density 0.55,global route,-0.37,-10.10,,14451,,,floorplan_rework.rst
fp3-grt,RTL 436530 um2 scan chains,as fp2 strip 30 table channels blocked,global route,-0.09,-0.67,,4600,,,floorplan_rework.rst
fp4-grt,RTL 436530 um2 scan chains,as fp3 strip 60 blocked in front of table,global route,0.00,0.00,,11925,,,floorplan_rework.rst
fp4-cts,RTL 436530 um2 scan chains,as fp4-grt,clock tree and repair (idle power 20.1% estimated),-1.02,-3.41,,,,,floorplan_rework.rst
fp5-place,RTL 436530 um2 scan chains,as fp4 whole west strip blocked,detailed placement failed (58 port buffers and ties unplaceable),,,,,,,floorplan_rework.rst
fp6-grt,RTL 436530 um2 scan chains,strip 30 pins at channel mouths table channels blocked density 0.55,global route,0.00,0.00,,2376,,,floorplan_rework.rst
fp6-cts,RTL 436530 um2 scan chains,as fp6,clock tree and repair,-3.21,-14.99,,,,574512,floorplan_rework.rst
fp7-grt,RTL 436530 um2 scan chains,as fp6 strip blocked in front of table density 0.50,global route,0.00,0.00,,8321,,,floorplan_rework.rst
d45-grt,RTL 436530 um2 scan chains,as fp7 density 0.45,global route,-0.19,-0.19,,11937,,,floorplan_rework.rst
d55-grt,RTL 436530 um2 scan chains,as fp7 density 0.55,global route,0.00,0.00,,117,,,floorplan_rework.rst
fp9-place,RTL 436530 um2 scan chains,as d45 dead-end channels soft-limited to 20%,detailed placement (densest region 75.9%),0.00,0.00,,,,,floorplan_rework.rst
d55-route,RTL 436530 um2 scan chains,as d55-grt after the clock tree,global route after the tree (not converged: 718 to 1925 overflow; stopped),-2.06,-11.00,,718,,,floorplan_rework.rst
up45-grt,RTL 436530 um2 scan chains,as d45 oscillator tables upright,global route,0.00,0.00,,9832,,,floorplan_rework.rst
fp10-grt,RTL 436530 um2 scan chains,as d45 blockages soft at 1% with taps kept,global route,-0.48,-0.48,,10877,,,floorplan_rework.rst
cts-trials,RTL 436530 um2 scan chains,as fp2 builder settings default to H,clock tree (outside the flow),,,,,,,clock_tree_trials.rst
fb45-grt,RTL 436530 um2 scan chains,as fp10 strips behind macros blocked (density raised to 0.55 by the placer),global route,0.00,0.00,,100,,541642,floorplan_rework.rst
ub45-grt,RTL 436530 um2 scan chains,as fb45 oscillator tables upright,global route,0.00,0.00,,97,,541506,floorplan_rework.rst
ub45-route,RTL 436530 um2 scan chains,as ub45-grt after the clock tree (non-default rules on),global route after the tree (1440 at iteration 25; rules stripped; stopped),,,,1440,,,floorplan_rework.rst
ubf-grt,RTL 436530 um2 scan chains,as ub45 south row flush with the core edge,global route,0.00,0.00,,10,,542386,floorplan_rework.rst
ubn-place,RTL 436530 um2 scan chains,as ubf queue to oscillator table gaps 30 um,detailed placement (densest region 63.1%),0.00,0.00,,,,,floorplan_rework.rst
base-route-1,RTL 436530 um2 scan chains,ubf in the flow; tree without non-default rules,global route after the tree (not converged),-0.32,-2.13,,316,,,floorplan_rework.rst
base-route-2,RTL 436530 um2 scan chains,as base-route-1 south row raised to the 6.9 um grid rule,global route after the tree (not converged),,,,474,,541880,floorplan_rework.rst
pad-place,RTL 436530 um2 scan chains,as base padding on merge and queue control cells (ignored by the placer),global route probe at placement,0.00,0.00,,82,,541806,floorplan_rework.rst
rd-place,RTL 436530 um2 scan chains,as base routability-driven global placement,global route probe at placement (densest region 72.9%),,,,215,,543649,floorplan_rework.rst
ntd-place,RTL 436530 um2 scan chains,as base global placement without timing,detailed placement,-8.10,-14603.13,,,,,floorplan_rework.rst
halo-cts,RTL 436530 um2 scan chains,as base halo 12 um above and below the SRAMs and 10 um beside them,global route probe after the tree,0.00,0.00,,424,,,floorplan_rework.rst
base-route-3,RTL 436530 um2 scan chains,base; global route kept with its overflow,global route (incremental route after repair without end; stopped),-9.41,-426.91,,474,,,first_route.rst
base-route-4,RTL 436530 um2 scan chains,as base-route-3 without the stage's repair,global route (GRT-0116 on the incremental route after recover_power),,,,474,,,first_route.rst
base-route-5,RTL 436530 um2 scan chains,as base-route-4 with -allow_congestion kept on incremental routes,global route (antenna repair reroute without end; stopped),,,,474,,,first_route.rst
base-route-6,RTL 436530 um2 scan chains,as base-route-5 without antenna repair,detailed route (64 violations from round 10; stopped in round 12),,,,474,64,,first_route.rst
base-first-route,RTL 436530 um2 scan chains,ubf; route kept with 474 overflow; ten detailed-route rounds; no repair after global routing,signoff run on the routed layout,-11.41,-483.80,-0.41,474,64,572754,first_route.rst
cE,RTL 436530 um2 scan chains,base (first route) placement; committed tree,tree (trial),,,,,,,density_after_tree.rst
cD,RTL 436530 um2 scan chains,cE without dummy loads,tree (trial),,,,,,,density_after_tree.rst
cB,RTL 436530 um2 scan chains,cD with clkbuf_4 and clkbuf_8 only,tree (trial),,,,,,,density_after_tree.rst
cF,RTL 436530 um2 scan chains,cD without insertion-delay balancing,tree (trial),,,,,,,density_after_tree.rst
cR,RTL 436530 um2 scan chains,cD with one buffer for each small gated group,tree (trial),,,,,,,density_after_tree.rst
orp,RTL 436530 um2 scan chains,sample register at the north gap; channels held to 45%,detailed placement,0.53,0.00,,,,,density_after_tree.rst
cT,RTL 436530 um2 scan chains,orp; tree without dummy loads or small-group root buffers,tree (trial),,,,,,,density_after_tree.rst
orq,RTL 436530 um2 scan chains,sample register at the north gap; no channel limit,detailed placement,0.49,0.00,,,,541491,density_after_tree.rst
cU,RTL 436530 um2 scan chains,orq; tree without dummy loads or small-group root buffers,tree (trial),,,,,,,density_after_tree.rst
nw,RTL 436530 um2 scan chains,orq with weight 8 on the small gated nets,detailed placement (same as orq),0.49,0.00,,,,541491,density_after_tree.rst
grx,RTL 436530 um2 scan chains,base (first route) tree; repair on the global route then a second global route,global route,,,,355,,,density_after_tree.rst
fs,RTL 436530 um2 scan chains,orq with Q-only scan flops,tree (route stopped in detailed routing),0.32,0.00,,236,,524484,density_after_tree.rst
fs53,RTL 436530 um2 scan chains,fs at placement density 0.53,detailed placement (DPL-0033 on a resized sample register flop),,,,,,,density_after_tree.rst
r53,RTL 436530 um2 scan chains,fs at density 0.53 with room for the small gated groups' tree,tree,0.49,0.00,,,,,density_after_tree.rst
base-r53,RTL 436530 um2 scan chains,r53 placement and tree; repair on the global route and a second global route; ten detailed-route rounds,signoff run on the routed layout,-2.09,-17.70,-1.77,302,63,559492,density_after_tree.rst
up1,RTL changing during synthesis,upright target table with open channels beside it,global route after the tree,0.66,0.00,,5193,,,closure.rst
c1,closure RTL 442283 um2 scan chains,up1 with the channels beside the table blocked; far-port registers; core clock south,global route after the tree (old tree scripts),0.00,0.00,,1051,,,closure.rst
c1-A,closure RTL 442283 um2 scan chains,c1 global route alone with clock nets on every layer,global route,,,,816,,,closure.rst
c1-B,closure RTL 442283 um2 scan chains,c1 global route alone with layer shares 0.35 0.25 0.05 0.05,global route,,,,75,,,closure.rst
c1-C,closure RTL 442283 um2 scan chains,c1 global route alone with layer shares 0.30 0.20 0 0,global route,,,,0,,,closure.rst
b2,closure RTL scan chains,up1 placement with the old tree scripts (placement estimates),tree,-1.354,,,,,,closure.rst
f4,closure RTL scan chains,up1 placement with the tree from the floorplan (placement estimates),tree,0.062,,,,,,closure.rst
f5,closure RTL scan chains,up1 floorplan with target groups and the tree from the floorplan (placement estimates),tree,0.013,,,,,,closure.rst
base-grt-1,closure RTL 442283 um2 scan chains,committed flow with the tree from the floorplan and target groups (5 um halo),global route after the tree (stopped: overflow),,,,133,,,closure.rst
base-grt-2,closure RTL 442283 um2 scan chains,base-grt-1 without the global route's timing reserve,global route after the tree (stopped: overflow),,,,125,,,closure.rst
base,closure RTL 442283 um2 scan chains,committed flow at 3725a20 (7 um halo on the north and south faces),detailed routing clean after 29 rounds; reroute after antenna repair not finished,0.514,0.00,0.057,0,0,,closure.rst
drt,closure RTL 442283 um2 scan chains,base-2 detailed route before the router's antenna repair through fill and final report (early look),signoff --only slack electrical clocks antenna routing,-1.085,,0.051,0,0,,closure.rst
drt-eco,closure RTL 442283 um2 scan chains,post-route ECO on drt with guides around the kept wires (by hand),signoff --only slack electrical clocks antenna routing,-7.436,,,,0,,closure.rst
base-2,closure RTL 442283 um2 scan chains,committed flow at cdf834d (route stage writes the detailed route before antenna repair),GDS; signoff --only slack electrical clocks antenna routing drc,-1.050,,0.049,0,0,,closure.rst
b2,closure RTL 442283 um2 scan chains,stepping B ECO on the drt detailed route (bus up the north gap and along the corridor; by hand),stage timing phase (func ss),-7.083,-129.264,0.030,,0,,eco_route.rst
c1,closure RTL 442283 um2 scan chains,stepping B ECO with the guides phase on base-2 6_final (by hand),detailed routing stopped on DRT-1231 at 15077 markers,,,,0,,,eco_route.rst
base3,closure RTL 442283 um2 scan chains,flow at a90b2f0 (slow-corner wire capacitance x1.3; slew and capacitance margin 20%; setup margin 0.3 ns; scan ends off two-gate branches),global route repair stopped on GRT-0232 (incremental reroute),-0.203,,,0,,,closure.rst
base3dbg,closure RTL 442283 um2 scan chains,base3 after the tree with repair in four rounds each routed again whole,global route after repair (func constraints on the placement estimate: setup -0.113 ns; 7 slew misses),-3.113,,0.044,0,,,closure.rst
base4-grt,closure RTL 442283 um2 scan chains,flow at ab873e5 (base3 placement; per-target gates fed from the south channel's mouth; repair at global routing in four rounds; 100 congestion iterations),global route after repair (flow constraints with test_mode free; func constraints on the placement estimate: setup -1.823 ns on three u_sincos_b read paths with long repeater chains and sample_i[4]; 5 slew misses),-4.20,-140.91,0.049,0,,,closure.rst
base5-grt,closure RTL 442283 um2 scan chains,flow at 70cf043 (base4 placement and tree; electrical repair on the placement estimate before the route; four timing rounds),global route after repair (flow constraints with test_mode free; func constraints: no failing endpoint on the placement estimate and 32 at -2.396 ns on the route's estimate with 2231 slew misses),-2.117,,0.047,0,,,closure.rst
base5,closure RTL 442283 um2 scan chains,base5-grt detailed-routed (44 rounds) with the route stage of 9c85722 (no antenna round after detailed routing),GDS; full signoff run before the post-route ECO stage (159 antenna nets; 916 slew and 19 capacitance misses at ss; clock report 3.815 ns),-2.527,-26.15,0.035,0,0,562270,closure.rst
b3,closure RTL 442283 um2 scan chains,make stepping-b's recipe through a driver on base-2 6_final (six threads; 641 added 717 resized 450 moved 363 removed),detailed routing at 5 markers after 45 rounds (second session after DRT-1231); no final,-0.279,,0.051,0,,,eco_route.rst
base5_eco,closure RTL 442283 um2 scan chains,make eco on base5 at a8a05fc (eight threads; 99 added 240 resized 162 moved; 863 nets rerouted; five antenna rounds),GDS; full signoff run SIGNOFF FAIL: core_clk_root_1_net and core_clk_tap_2_net cut by the route phase (routing lvs parasitics drc); 2 antenna nets; 86 slew and 10 capacitance misses at ss,-1.191,-8.554,0.044,0,1,567330,closure.rst
base5_eco-3,closure RTL 442283 um2 scan chains,make eco on base5 at ccc8b18 with the trunk nets routed anew (eight threads; five antenna rounds),GDS; full signoff run SIGNOFF OPEN (26 pass): routing lvs drc pass; 20 setup endpoints at ss; 1 antenna net; 90 slew and 9 capacitance pins at ss; clock report 3.807 ns; idle power 15.2%; densest region 77.8%,-1.182,-8.509,0.051,0,0,567176,closure.rst
b4,closure RTL 442283 um2 scan chains,make stepping-b on base5_eco at e682cb3 (eight threads; 277 added 29 resized 27 moved 339 removed; 3523 nets with fresh guides),detailed routing stopped on DRT-0206 at core_clk_root_1_net (cut in base5_eco) after a DRT-1231 restart; no final,0.103,,0.053,0,,,eco_route.rst
base6,closure RTL 442283 um2 scan chains,base5 placement with trial yJ of clock_trunk.tcl (buffer beside the coarse gate; target centres under 0.25 pF) through make final at six threads from a branch,detailed routing at 57 markers from round 36 to 43 when the run ended with the session; no final; repair at global routing -4.849 ns in the flow constraints,,,,0,57,,closure.rst
b5t,closure RTL 442283 um2 scan chains,make stepping-b's sequence at f35b9b3 through a driver on base5_eco (cut trunk) at six threads (277 added 29 resized 27 moved 339 removed; 3529 nets with fresh guides incl. the six trunk nets),detailed routing to no marker without DRT-0206 after a DRT-1231 restart; first antenna round crashed (SIGSEGV in repair_antennas: ANTENNA_<n> numbering gap left by 220 removed diodes); no final,0.103,,0.053,0,0,,eco_route.rst
base5-place-gr,closure RTL 442283 um2 scan chains,base5 placement (regenerated at eight threads) routed globally in a trial session with the flow's layers and reserves,global route of the placement; func constraints with ideal clocks on the route's estimate; 222 nets across the south channel's mouth,-2.241,-70.720,,0,,,closure.rst
base7-place,closure RTL 442283 um2 scan chains,base5's flow with a soft blockage that lets placement fill 30% of the south channel; make place at seven threads from a branch,global route of the placement as base5-place-gr; 548 cells and 258 nets across the mouth,-1.163,-65.685,,0,,,closure.rst
base7b-place,closure RTL 442283 um2 scan chains,the south channel blocked at 1% (commit 446c69f); make place at seven threads from a branch,global route of the placement as base5-place-gr; 107 cells and 18 nets across the mouth; densest 100 um region 72.2% (23 over 65%),-0.922,-57.199,,0,,,closure.rst
base7b-grt,closure RTL 442283 um2 scan chains,make route at 446c69f at seven threads (tree stage 2 min; electrical repair 36 resized 24 buffers; four timing rounds),global route after repair in the flow constraints with test_mode free; 6209 diodes and 44 antenna nets left; tree on the global route's estimate 3.415 ns,0.127,,0.046,0,,,closure.rst
base7b,closure RTL 442283 um2 scan chains,make route and final at 446c69f at seven threads (detailed route 33 rounds 2 h 25 min),GDS; full signoff run before the post-route ECO stage: SIGNOFF OPEN with antenna (138 nets) and electrical (671 slew and 10 capacitance pins at ss) open; clock report 3.305 ns; idle power 14.6%; densest region 79.2% (45 over),0.488,0,0.056,0,0,555940,closure.rst
base7b_eco-1,closure RTL 442283 um2 scan chains,make eco on base7b at ac80669 (eight threads; 85 added 238 resized 162 moved; 803 nets rerouted),first detailed route of the route phase held 3 markers from round 43; stopped in round 53 after 3 h 40 min (stubborn tiles); no antenna round and no final,0.488,0.000,0.056,0,3,,closure.rst
b7t,closure RTL 442283 um2 scan chains,make stepping-b's sequence at ac80669 through a driver on base7b's final before its ECO (seven threads; 348 added 202 resized 448 moved 436 removed; five antenna rounds 168 18 7 2 1 nets),final and GDS; timing phase in the flow constraints; pulse +3.945 sample +0.175 ns; place check fails on sample_i[10] outside the corridor; no sign-off,-0.628,-48.695,0.051,0,,,eco_route.rst
base7b_eco-2,closure RTL 442283 um2 scan chains,make eco on base7b at 3de5262 (eight threads; detailed routes capped at 30 rounds; 85 added 238 resized 162 moved; 893 nets with fresh guides),first detailed route ended after 30 rounds with 5 markers (checkpoint 0); marker pass routing the 8 marker nets rose to 10 and was stopped; resumed at 924d892 with the marker cells moved; no antenna round and no final when recorded,0.488,0.000,0.056,0,5,,closure.rst
base7c-grt,closure RTL 442283 um2 scan chains,make final at e65ff52 at twelve threads (stages to the tree 28 min); electrical repair after the diodes on the global route parasitics read as SPEF (431 slew 57 cap 4 fanout found; 357 resized 96 buffers); second antenna repair 2001 diodes 15 nets left,global route after repair and antennas in the flow constraints; 289 slew 16 cap 2 fanout pins over on the global route parasitics (791 21 1 with the repair on the placement estimate alone),-0.255,,-0.015,0,,,closure.rst
base7c,closure RTL 442283 um2 scan chains,make final at 090135f (flow of e65ff52) at twelve threads on an empty folder (synthesis to GDS 3 h 10 min; detailed route 1 h 37 min to no marker; two antenna rounds 374 and 89 diodes),GDS; signoff run before the post-route ECO stage (not recorded): SIGNOFF FAIL on hold -0.017 ns at ff (2 endpoints) with antenna (5 nets) and electrical (145 slew and 7 capacitance pins at ss) open; densest region 82.3% (51 over),0.254,0,-0.017,0,0,565160,closure.rst
base7c_eco,closure RTL 442283 um2 scan chains,make eco on base7c at 090135f (eight threads; 60 added 85 resized 67 moved; 355 nets rerouted; reroute 7760 markers to none and two antenna rounds 16 and 3 nets to none; 1 h 55 min),GDS; signoff run --record: SIGNOFF OPEN with 28 checks passing and electrical open (4 slew pins at ss worst 1.042 ns; 2 SRAM data outputs over 27.56 fF); clock report 3.336 ns; idle power 14.6%; densest region 83.1% (51 over),0.340,0,0.054,0,0,566740,closure.rst
base8-grt,mended RTL (commit 964e888) scan chains,make final at 964e888 at twelve threads (stages to the tree 46 min); electrical repair after the diodes on the global route parasitics (461 slew 52 cap 6 fanout found); 13 antenna nets left; detailed route 76080 markers to none in more than four hours; first antenna round 94 nets routing when recorded,global route after repair and antennas in the flow constraints,-0.322,,0.051,0,,,closure.rst
base8,mended RTL (commit 964e888) scan chains,make final at 964e888 at twelve threads; route stage resumed from its saved detailed route at 5e57e0e (two fresh sessions stopped on DRT-1231 and routed two reset nets again); detailed route 4 h 29 min 76080 markers to none; antenna rounds 94 and 15 nets (417 and 145 diodes) 6 nets left,GDS; extracted timing phase of make eco in the flow constraints (before the ECO stage),0.550,0.000,0.022,0,0,,closure.rst
base8_eco,mended RTL (commit 964e888) scan chains,make eco on base8 at 5e57e0e (twelve threads; 93 added 363 resized 241 moved; 1223 nets rerouted; one session stopped on DRT-1231 and net12480 routed again; reroute 20752 markers to none; antenna rounds 25 and 2 nets to none; 2 h 33 min),GDS; extracted timing phase after the stage in the flow constraints; signoff run --record: slack 48/48 passes; electrical open (27 slew pins at ss worst 1.252 ns; dout0[29] 37.07 fF); clocks FAIL (5 clock pins over 150 ps at tt worst 196.48 ps),0.675,0.000,0.053,0,0,,closure.rst
base8_eco2,mended RTL (commit 964e888) scan chains,make eco2 on base8_eco at 9ef7d4c (twelve threads; hand edits of eco/edits/base8.tcl with ECO_REPAIR=edit: clock leaf core_clk_leaf_377 to clkbuf_16; two drivers to buf_16 and one to buf_8; buffers at two nand3_4 outputs; 2 added 4 resized 4 moved; 17 nets with fresh guides; reroute to none; one antenna round to none; 66 min),GDS; extracted timing phase after the stage in the flow constraints; signoff --only clocks electrical: no slew pin over at any corner; dout0[29] 37.1 fF; clocks FAIL (5 clock pins over 150 ps at tt worst 159.79 ps),0.678,0.000,0.052,0,,,closure.rst
base9,RTL of commit 9a85817 (expired heads ahead of appends; disarm counts) scan chains,make final at 9a85817 at twelve threads; placed 83970 cells 579138 um2 after the tree (base8 81335 and 557244); GRT-0116 after 81 congestion rounds with 24 gcells one over at x 848 to 1228 um y 407 to 503 um over u_sincos_b,global route after the tree (failed),,,,257,,579138,closure.rst
base10,RTL of commit 9a85817 scan chains,make final at ecda949 at twelve threads: floorplan with the band's first 90 um over u_sincos_b's north face at half its sites; 83939 cells 577709 um2 after the tree; densest region 74.8% at the tree (54 over 65%),global route after repair and antennas in the flow constraints (no overflow); detailed route's first round 85153 markers (base8 76080); stopped in its second round for the RTL timing revision,-1.278,,0.028,0,,,closure.rst
base11,RTL of commit a8146b3 (timing revision of the append path) scan chains,make final at a8146b3 at twelve threads; first global route without overflow; four timing rounds -1.490 -1.197 -1.069 -1.100 ns with the register bank's clock gate enable worst in each; stopped in detailed routing at the session's end (no database past the tree),global route after the fourth timing round in the flow constraints (no overflow),-1.100,,-0.006,0,,,closure.rst
base12,RTL of commit b5a682b (merge timing revision) scan chains,make final at b5a682b at twelve threads; tree +0.302 ns with placement estimates; first global route without overflow; timing rounds -1.206 -0.364 -0.110 -0.205 ns; eleven SRAM data outputs over their capacitance limit at global route (ten on u_queue_info up to 0.13 pF); detailed route restarted with per-round snapshots (d5aac4e): 78659 markers after round 0 and 755 after round 11 (base8 76080 and 504); unfinished at the session's end,global route after repair and antennas in the flow constraints (no overflow),-0.113,,-0.019,0,,,closure.rst
t13,RTL of commit b5a682b scan chains,make cts at 4f540f1 at six threads (stages to the tree 16 min); a probe of the layer adjustments on its tree with global routing alone (0.30/0.20 none; 0.40/0.30 none with 4% more wire; 0.45/0.35/0.10/0.10 not converged),tree (placement 42.2% and 44.9% projected; densest region 74.3% with 63 over),,,,0,,,closure.rst
base13,RTL of commit a64fdcc (eight append registers) scan chains,make cts at a64fdcc at ten threads (30 min); route stage with adjustments 0.40/0.30 stopped on GRT-0116 (161 overflow); with 0.35/0.25 timing rounds -7.026 -1.993 -13.087 -3.749 ns and stopped,global route after the fourth timing round with 0.35/0.25 in the flow constraints,-3.749,,-0.121,0,,,closure.rst
base13c,RTL of commit a64fdcc scan chains,base13's tree routed with the flow's settings (make final VARIANT=base13c; global route and repairs at four threads; detailed route from the saved global route at fourteen threads from 07:26; rounds 0 to 3 87882 67507 65713 32409 markers),global route after repair and antennas in the flow constraints (no overflow),-0.577,,-0.669,0,,,closure.rst
