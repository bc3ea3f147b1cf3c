run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
flow_synthesis_16,2026-12-20,6b7d98e,synthesis,-0.590,-604.1,,,,20365,159818,SCAN_LANES 16; ideal wires; 26920 flops; std-cell area without macros; runs/flow_synthesis_16.rst
flow_synthesis_32,2026-12-20,6b7d98e,synthesis,,,,,,23138,183739,SCAN_LANES 32; count only; not timed; runs/flow_synthesis_16.rst
flow_synthesis_16_abc_area,2026-12-20,6b7d98e,synthesis,,,,,,21151,176327,ABC_AREA 1 comparison; not adopted; runs/flow_synthesis_16.rst
flow_placement_16_unconstrained,2026-12-20,6b7d98e,global placement,,,,,,,,SDC silently not applied; discarded; runs/flow_placement_16.rst
flow_placement_16,2026-12-20,6b7d98e,detailed placement,-0.967,-1014.7,,84,,24357,177827,ideal clock; SS with derates; bounded setup repair; runs/flow_placement_16.rst
flow_placement_r2_bounded,2026-12-20,2d4c6ac,detailed placement,-2.718,-27445,,,,,,scan_en free in the func SDC; bounded repair; runs/flow_placement_r2.rst
flow_placement_r2,2026-12-20,2d4c6ac,detailed placement,-0.048,-0.094,,,,25456,177951,scan_en held at 0; full repair on the earlier global placement; runs/flow_placement_r2.rst
flow_synthesis_r3,2026-12-20,f2040fa,synthesis,,,,,,,167390,30081 flops; die 390.96 x 198.72 um; runs/flow_placement_r3.rst
flow_placement_r3,2026-12-20,f2040fa,detailed placement,-0.479,-428.0,,,,26385,183847,clean run from .ci/run; 4525 failing endpoints; runs/flow_placement_r3.rst
flow_placement_r4,2026-12-20,f1d96a8,detailed placement,-0.211,-283.0,,,,,179763,pair relations in D and earlier path logic; 33118 flops; die 397.44 x 200.88 um; runs/flow_placement_r4.rst
flow_placement_r5,2026-12-21,43c1868,detailed placement,-0.122,-0.27,,,,,,per-pair scan selects and replicated flags; 33314 flops; runs/flow_placement_r6.rst
flow_placement_r6,2026-12-21,bf0b070,detailed placement,0.0125,0.0,,186,,25840,176890,replay decided from pending pairs; 172671 synthesized cells; runs/flow_placement_r6.rst
flow_cts_r3,2026-12-21,f2040fa,clock tree,-0.456,-705.6,-0.091,,,,238556,first stitch and tree on the r3 placement; FF setup -118.8 ps; FF hold -102.0 ps; skew 250 ps; runs/flow_cts_r3.rst
flow_cts_r6,2026-12-21,bf0b070,clock tree,-0.080,-7.0,-0.008,,,,221399,tree on the r6 placement; FF setup +73.3 ps; SS hold +5.4 ps; skew 166 ps at SS; runs/flow_cts_r6.rst
flow_cts_r7,2026-12-21,bf0b070,clock tree,-0.0576,-8.2,-0.0041,,,,219570,gated branches balanced; skew 126 ps at SS; 140 port registers beyond 30 ps; 36664 hold buffers; runs/flow_cts_r7.rst
flow_route_r6,2026-12-21,bf0b070,global route (stopped),-0.122,-75.0,-0.0887,0,,,,adjustment 0.15 cleared the 186 overflow; stopped in hold repair after 2 h 29 min; runs/flow_route_r6.rst
flow_route_r7,2026-12-21,bf0b070,global route,-0.1531,-74.5,-0.0467,0,,,,first route -62.0 ps at SS with no overflow; repair section lost 91 ps net; runs/flow_route_r7.rst
flow_route_r7_drt,2026-12-21,bf0b070,detailed route (stopped),,,,,,,,first route database without the repair; 10 threads; stopped at 20% of iteration 0 with 42.4 GB; runs/flow_route_r7.rst
flow_route_r7_drt4,2026-12-21,bf0b070,detailed route (stopped),,,,,,,,first route database; 4 threads; 22.2 GB at 10% of iteration 0 (10 threads: 23.3 GB); runs/flow_route_r7.rst
flow_placement_r8,2026-12-21,aae36ee,detailed placement,0.0125,0.0,,,,,,rebuilt from a clean build folder on 14 threads; the same slack as flow_placement_r6; synthesis to placement in 17 minutes; runs/flow_route_r8.rst
flow_cts_r8,2026-12-21,aae36ee,clock tree,-0.0576,-8.2,-0.0041,,,,219570,rebuilt on 14 threads; every figure as flow_cts_r7; tree stage 54 minutes; runs/flow_route_r8.rst
flow_route_r8,2026-12-21,aae36ee,global route,-0.0626,-16.7,-0.0085,0,,,,first route on 14 threads in 72 minutes; FF setup +201.8 ps; FF hold -8.3 ps; 32.6% of the route resource used; runs/flow_route_r8.rst
flow_cts_r9,2026-12-21,9819bed,clock tree,-0.0576,-8.2,-0.0041,,,,219570,rebuilt on 14 threads on a faster machine; every figure as flow_cts_r7; tree stage 34 minutes; runs/flow_route_r9.rst
flow_route_r9a,2026-12-21,9819bed,global route (failed),,,,,,,,M2 0.45 and M3 0.30 adjustments; 14 threads; not ended after 3 hours (time-out); runs/flow_route_r9.rst
flow_route_r9b,2026-12-21,9819bed,global route (failed),,,,,,,,M2 0.65 and M3 0.50 adjustments; 1 thread; not ended after 3 hours (time-out); runs/flow_route_r9.rst
flow_route_r9,2026-12-21,9819bed,global route,-0.0620,-17.3,-0.0092,0,,,,0.15 on every layer; 1 thread; 38 minutes; FF setup +207.1 ps; FF hold -8.3 ps; 32.6% of the route resource used; runs/flow_route_r9.rst
flow_route_r9_drt,2026-12-21,d8054ef,detailed route (first iteration),,,,,115651,,219570,FLOW_DRT_END_ITER=0 by hand on flow_route_r9; 34 minutes on 14 threads; 54267 markers in the marker file; final and GDS with FLOW_ECO=0; runs/flow_route_r9.rst
flow_route_r10,2026-12-22,f2a1db6,sign-off (whole run),-0.160,-47.06,-0.0127,,3798,30037,,whole signoff run on the first-iteration route of flow_route_r9 (-j 8; 3 h 14 min); SIGNOFF FAIL; IR 10.9%; LVS 5485 shorts; 159.7 mW; runs/flow_route_r10.rst
flow_route_r10_eco_a,2026-12-21,f2a1db6,ECO (trial),-0.0753,-23.0,0.0037,,,,,ECO stage on the first-iteration route; setup repair on the worst endpoint only; stage estimate; not rerouted; runs/flow_route_r10.rst
flow_route_r10_eco_b,2026-12-22,54dcc29,ECO (trial),-0.0412,-0.7,0.0037,,,,,ECO stage with setup repair on every failing endpoint; 63 minutes; stage estimate; not rerouted; runs/flow_route_r10.rst
flow_route_r10_resume,2026-12-21,f2a1db6,detailed route (failed),,,,,,,,taken up from the first-iteration database on 7 threads; DRT-1231 on two routed pins after 24 minutes; runs/flow_route_r10.rst
flow_route_r10_drt10,2026-12-22,f2a1db6,detailed route (stopped),,,,,115651,,,every iteration on 10 threads; first iteration 49 minutes with the same 115651 violations as on 14 threads; stopped at 30% of the second (93623); runs/flow_route_r10.rst
ir_probe_r10,2026-12-22,606f0f5,drop probe (own),,,,,,,,OpenROAD drop analysis on the placed r6-r9 database: 5.26% (33.2 mV at the macros) with M5 alone over the macros; 1.31% (3.6 mV) with an M6 strap pair every 21.6 um; not the sign-off's setting; runs/flow_route_r10.rst
flow_route_r10_drt,2026-12-22,606f0f5,detailed route (stopped),,,,,33154,,,every iteration on 14 threads with snapshots; 115651 / 37577 / 33154 violations after iterations 0 to 2 (41.5 / 62.0 / 46.4 minutes); stopped at the fourth for the rebuild with the new grid; runs/flow_route_r10.rst
flow_cts_r11,2026-12-22,7f2d7c0,clock tree,-0.0576,-8.2,-0.0041,,,,,rebuilt from the grid stage with an M6 strap pair every 21.6 um over the macros; placed +12.5 ps and every tree figure as flow_cts_r7; tree 27 minutes; runs/flow_route_r10.rst
flow_route_r11,2026-12-22,bfba698,global route,-0.0606,-16.2,-0.0081,0,,,,new grid (M6 strap pairs over the macros); 14 threads; 31.8 minutes; 5.0 GB; FF setup +194.8 ps; 32.5% of the route resource used; runs/flow_route_r11.rst
flow_route_r11_take0,2026-12-22,0e631ba,sign-off (ir grid macros drc lvs),,,,,4035,,,snapshot after the first router iteration of flow_route_r11 taken as the route (FLOW_DRT_END_ITER=-1 FLOW_ECO=0); signoff --only ir/grid/macros/drc/lvs on 2 threads in 70 minutes; IR 1.21% VDD and 2.45% VSS (pass); 5492 shorts; grid and macros pass; runs/flow_route_r11.rst
clock_slew_probe_r10,2026-12-22,0e631ba,ECO clock slew step (trial),,,-0.0475,,,,,twins and upsizes on the extracted first-iteration route of flow_route_r10: 349 clock pins over 60 ps at SS on 60 nets; 52 twins and 8 upsizes; hold then read -47.5 ps at SS on the stage's parasitics (changed nets unextracted); not in the flow; runs/flow_route_r11.rst
flow_placement_r12,2026-12-22,0ac0556,detailed placement,0.0125,0.0,,,,,,rebuilt from a clean build folder on a new machine; 14 threads; synthesis 267 s; floorplan to placement 10 minutes; as flow_placement_r6; runs/flow_cts_r12.rst
flow_cts_r12,2026-12-22,0ac0556,clock tree,-0.0576,-8.2,-0.0041,,,,,rebuilt on a new machine; tree stage 26.5 minutes; every figure as flow_cts_r7; runs/flow_cts_r12.rst
clock_slew_r12,2026-12-22,0ac0556,clock slew stage (trial),-0.348,-98.5,0.0051,,,,,twins and upsizes after the tree; 860 to 265 clock pins over 55 ps at SS then stuck; port net 256 ps; setup SS -348 ps after shift hold repair; not in the flow; runs/flow_cts_r12.rst
flow_synthesis_r13,2026-12-22,293a149,synthesis,,,,,,,172671,rebuilt from a clean build folder; 4 threads; 294 s; signoff --only size passes against 1.5 x 170000 after the limits change; runs/flow_cts_r13.rst
flow_placement_r13,2026-12-22,c14b03c,detailed placement,-0.0123,-0.12,,,,,,global placement density 0.55 and one site of padding kept in every legalization; 8 threads; floorplan to placement 19 minutes; runs/flow_cts_r13.rst
flow_cts_r13a,2026-12-22,c14b03c,clock tree,-0.1361,-24.7,0.0020,,,,,run A: gates at their registers; leaf clusters 10 within 15 um; gate and leaf delays to the 80th percentile; scan order by arrival in windows of 16; registers 674 to 799 ps at SS (5-95% 690 to 721); hold buffers 29093 func and 9948 shift; 53.7 minutes; runs/flow_cts_r13.rst
global_route_r13a,2026-12-22,c14b03c,global route,,,,2,,,,on the tree of run A; 6 threads; 63 minutes; 2 overflow (M4 and M6) after 30 congestion iterations; 37.1% of the resource used (M2 47.8% and M3 51.6% against 41.7% and 46.1% in flow_route_r9); runs/flow_cts_r13.rst
flow_cts_r13a_trees,2026-12-22,6a3ee95,clock tree,-0.1076,-23.9,0.0003,,,,,the tree of run A on the output of the new scan_en and reset tree stage; 4 threads; hold buffers 29127 func and 9933 shift; the form of the tree stage that stands; runs/flow_cts_r13.rst
flow_cts_r13b,2026-12-22,6a3ee95,clock tree (failed),,,,,,,,run B: scan order by clock leaf and register-only leaf balance; stopped twice (repair_timing assertion in journalEnd; then no clock arrival at a macro clock pin); registers 606 to 756 ps at SS before repair; not in the flow; runs/flow_cts_r13.rst
flow_cts_r13c,2026-12-22,bd27daa,clock tree (failed),,,,,,,,run A's form through make on the control tree database; 4 threads; stopped at the macro clock offset with no clock arrival at g_bank[0] macro clk (as run B); the control tree stage is taken out of the flow; runs/flow_cts_r13.rst
detail_route_r13a_iter0,2026-12-22,c14b03c,detailed route (first iteration),,,,,143192,,,router's first iteration on the global route of run A (2 overflow); 14 threads; 47 minutes; 47.8 GB peak; against 117598 in flow_route_r11; placement and tree changes reverted; runs/flow_cts_r13.rst
flow_placement_r13r,2026-12-22,28721e2,detailed placement,0.0125,0.0,,,,,,rebuilt after the revert to the flow of flow_cts_r12; 6 threads beside a CI rehearsal; repeats flow_placement_r12; runs/flow_cts_r13.rst
flow_cts_r14base,2026-12-22,28721e2,clock tree,-0.0576,-8.2,-0.0041,,,,,committed flow of flow_cts_r12 on the rebuilt placement; 8 threads; 28.0 minutes; 27506 and 9158 hold buffers (func and shift) as flow_cts_r7; runs/flow_cts_r14.rst
flow_cts_r14,2026-12-22,6d45797,clock tree,-0.0660,-9.6,-0.0028,,,,,tree stage in two sessions with the scan chains ordered by clock leaf; hops between clock nets 24737 -> 5341; 18957 and 300 hold buffers; 6 threads; 8.0 + 14.8 minutes; runs/flow_cts_r14.rst
global_route_r14,2026-12-22,6d45797,global route,-0.0631,-19.7,-0.0075,0,,,,14 threads; 34.1 minutes; 33.17% used; 6.2 GB; runs/flow_cts_r14.rst
flow_cts_r14twins,2026-12-23,e203f31,clock tree (rejected),-0.1108,-23.5,0.0061,,,,,"trial: register gates over 32 loads split into 1270 twins by location before the tree; 21636 and 819 hold buffers; macro clocks up to 41.8 ps late at SS; scratch folder, 2 threads, not committed; runs/flow_cts_r14.rst"
flow_cts_r14m5,2026-12-23,e203f31,clock tree repair (trial),-0.0660,-9.6,0.0007,,,,,"trial: repair session of the committed tree with a 5 ps hold margin; 14592 and 0 hold buffers (18957 and 300 at 10 ps); scratch folder, 2 threads, 18.1 minutes; waits for the next tree change; runs/flow_cts_r14.rst"
detail_route_r14,2026-12-23,6d45797,detailed route (unfinished),,,,,927,,,14 threads with snapshots; 121490 40061 37195 8663 5330 3758 3159 2798 2431 1952 1457 1097 927 violations after iterations 0 to 12 (39.7 54.0 42.5 25.5 11.1 7.6 6.6 7.3 8.6 10.8 14.5 16.3 18.6 minutes); peak 47.8 GB; markers in one window west of the centre; still running at hand-in; runs/flow_cts_r14.rst
detail_route_r14resume,2026-12-23,6b70dd4,detailed route resumed (failed),,,,,3873,,,taken up from the snapshot after iteration 12 (927 violations); 14 threads; DRT-1231 on routed SE pins in three attempts; first resumed iteration 3873 violations in 33.9 minutes; stage stopped after 1 h 53 min; runs/flow_cts_r14.rst
detail_route_r14resume2,2026-12-23,2abee9e,detailed route resumed (stopped),,,,,11136,,,FLOW_DRT_RIPUP_TERMS=SE stripped 1294 nets; 12 threads; 11136 violations at 80% of the first resumed iteration after 38 minutes; stopped by hand; runs/flow_cts_r14.rst
route_r14s,2026-12-23,2abee9e,sign-off subset on the snapshot route,-0.2058,-68.15,-0.0075,,927,,,snapshot after iteration 12 taken as the route (FLOW_DRT_END_ITER=-1; no ECO); slack clocks electrical routing drc lvs open; ir 1.21%/2.53%; grid power parasitics equiv rtl structure crossings gatesim pass; 205 shorts and 913 rule markers; 27 judged DRC markers; 96 LVS short groups with no VDD-VSS group; runs/flow_cts_r14.rst
eco_r14s,2026-12-23,2abee9e,ECO on extracted wires (no reroute),-0.0690,-4.8,0.0024,,,,,on route_r14s; 655 buffers from repair_design; 2261 resized; 232 hold buffers; 2843 cells changed; 5479 nets to reroute; 1 h 18 min on 4 threads (55 min in the incremental global route); ECO route not run; runs/flow_cts_r14.rst
handoff_r14s,2026-12-23,2abee9e,hand-off views,,,,,,,,all six kinds of view from route_r14s; 27 of 27 view checks pass; 17.9 minutes on 4 threads; runs/flow_cts_r14.rst
global_route_r14region,2026-12-23,e837913,global route (trial; stopped),,,,,,,,M2-M4 adjustment 0.45 in x 155-205 y 50-90 um; 6 threads; stopped by its 100-minute limit without ending; not in the flow; runs/flow_cts_r14.rst
flow_placement_r15,2026-12-23,53ceae6,detailed placement,0.0186,0.0,,,,,,placer rates congestion with M2 0.35 and M3 0.25 held back; routability inflation +3.15% over 12 rounds; hot window cells 3046 -> 1880; HPWL +2.4%; 14 threads; global placement 8.4 min; runs/flow_route_r15.rst
flow_cts_r15,2026-12-23,53ceae6,clock tree,-0.1006,-4.8,-0.0032,,,,,hold margin 5 ps; 14521 and 0 hold buffers (18957 and 300 in flow_cts_r14); tree 6.4 min and repair 11.5 min on 14 threads; first tree run stopped with EST-0104 in the gated branch balance (fixed); runs/flow_route_r15.rst
global_route_r15,2026-12-23,53ceae6,global route,-0.0522,-4.5,-0.0189,0,,,,14 threads; 25.2 minutes; 33.62% used; hot window guide demand on M2 and M3 -18%; runs/flow_route_r15.rst
eco_se_probe_r15,2026-12-23,53ceae6,ECO scan enable move (trial on route_r14s),,,,,,,,eco.tcl copy stopped after the move; 92 SE pins moved to a nearer scan_en buffer and 129 nets rewired; 477 pins over the slew limit at SS in shift after the func repairs and none on SE; 1 thread 36 min; no reroute; runs/flow_route_r15.rst
detail_route_r15,2026-12-23,53ceae6,detailed route (unfinished),,,,,30438,,,on the spread placement of flow_placement_r15; 14 threads with snapshots; 112821 and 30438 violations after iterations 0 and 1 (40.0 and 54 min; 121490 and 40061 in detail_route_r14); peak 47.8 GB; ended by the session's close during iteration 2; runs/flow_route_r15.rst
flow_rebuild_r16,2026-12-23,a933f81,synthesis to scan stitching,,,,,,,172671,empty build folder on a slower machine; 14 threads; synthesis 11.0 min; global placement 20.6 min (8.4 in flow_route_r15); repair and detailed placement 8.2 min; scan stitching 6.4 min; same cells and placement wire length as flow_route_r15; runs/flow_cts_r16.rst
flow_cts_r16,2026-12-23,9d1fe16,clock tree,-0.1006,-6.2,0.0012,,,,191186,hold repair with the LVT delay cells freed; 7497 (all HB4xp67) and 0 hold buffers against 14521 and 0; tree 17.2 min and repair 27.0 min on 14 threads; runs/flow_cts_r16.rst
flow_cts_r16_cluster,2026-12-23,9d1fe16,clock tree (trial; tree only),,,,,,,,builder given -sink_clustering_size 12 -sink_clustering_max_diameter 30; slice gate nets still not clustered; 603 clock pins over 60 ps at TT on the estimate (worst 219.0 ps) as before; repair stopped; 6 threads; runs/flow_cts_r16.rst
global_route_r16,2026-12-23,9d1fe16,global route,-0.0770,-7.4,-0.0236,0,,,,14 threads; 51.8 minutes; 33.27% used; wire 2631917 um (-1.2%); M2 and M3 demand -2%; runs/flow_cts_r16.rst
flow_cts_r16_split,2026-12-23,f63a8d2,clock tree,-0.0699,-4.3,0.0012,,,,192560,leaf split after the builder (210 nets cut; 400 buffers added; 302 moved); 0 of 33498 clock pins over 60 ps at TT on the estimate (600 without; worst 57.5 against 225.2 ps); 8475 and 0 hold buffers (7497 without); skew at SS 247.6 ps (231.7 without); tree 16.5 and repair 33.6 min on 6 threads; runs/flow_cts_r16.rst
detail_route_r16,2026-12-23,9d1fe16,detailed route (unfinished),,,,,28041,,,on the global route of global_route_r16 (delay-cell hold repair; no leaf split); 14 threads with snapshots; run outside make; 107064 and 28041 violations after iterations 0 and 1 (112821 and 30438 in detail_route_r15); 76.7 and 107.6 min on the slower machine; peak 47.1 GB; not ended; runs/flow_cts_r16.rst
global_route_r16_split,2026-12-23,f63a8d2,global route,-0.0598,-9.3,-0.0089,0,,,,on the leaf-split tree of flow_cts_r16_split; 2 threads beside the router and in swap; 108 min; 33.04% used; wire 2614556 um; runs/flow_cts_r16.rst
flow_cts_r16_hb1,2026-12-24,f63a8d2,clock tree (trial; repair stage),-0.0734,-4.3,-0.0718,,,,,repair stage on the split tree with only HB1xp67 freed; 14906 and 236 hold buffers and func hold left at -71.8 ps (8475 and 0 and +5.5 ps with HB1xp67 to HB4xp67); not in the flow; 2 threads; stopped after the hold repairs; runs/flow_cts_r16.rst
global_route_r17_cugr,2026-12-24,f63a8d2,global route (trial; CUGR),-0.5872,-249.9,-0.2450,158656,,,,global_route -use_cugr on the tree database of flow_cts_r16_split; 3 threads; stage 5.3 min (FastRoute 108); overflow in CUGR's own model (60859 nets); wire 2793707 um; detours; not taken; runs/flow_route_r17.rst
global_route_r17_adj,2026-12-24,f63a8d2,global route (trial; stopped),,,,,,,,M2 0.35 and M3 0.25 held back (M4-M7 0.15); 3 threads beside the router; stopped by its 170-minute limit without ending; not taken; runs/flow_route_r17.rst
detail_route_r17,2026-12-24,f63a8d2,detailed route (unfinished),,,,,27448,,,on the global route of global_route_r16_split (the flow as committed); 12 threads; 107461 and 27448 violations after iterations 0 and 1 (83.8 and 136 min; peak 45.2 GB); stopped after the second; 69% of the second iteration's markers in x 120-260 y 0-120 um; runs/flow_route_r17.rst
global_route_r17_adj5,2026-12-24,f63a8d2,global route (trial; stopped),,,,,,,,as global_route_r17_adj with 5 congestion iterations; 3 threads; stopped by its 110-minute limit without ending; no congestion map; runs/flow_route_r17.rst
flow_r18_place,2026-12-24,a41862c,placement,-0.0631,-2.84,,,,,174916,RTL of 441235d (reset gate; quad and row tests); 10 threads; after repair; 247 endpoints; worst req_ready (rst_n to req_ready -61.8 ps) and r_row_full (-56.0 ps); ideal clock; runs/flow_r18.rst
flow_r18_cts,2026-12-24,a41862c,clock tree,-0.2756,-12.8,0.0045,,,,,end of the tree stage at SS; FF setup -62.4 ps and hold -0.1 ps; 8811 delay cells; the func hold repair put a 143 ps delay cell on a request input ahead of the row test (-144.5 to -256.8 ps); runs/flow_r18.rst
flow_r18b_place,2026-12-24,2cac344,placement,-0.0981,-0.34,,,,,175201,RTL of f7ba3e8 (row test parts registered apart); 6 threads; after repair; 8 endpoints; worst r_row_parts[5]; rst_n to req_ready -49.8 ps; ideal clock; runs/flow_r18.rst
flow_r18b_cts,2026-12-24,2cac344,clock tree,-0.2179,-19.6,0.0075,,,,,end of the tree stage at SS; FF setup -1.0 ps and hold +1.2 ps; hold repaired first without setup violations; 8169 delay cells; shift +1749.5 / +7.0 ps with every register timed; runs/flow_r18.rst
flow_r18_grt,2026-12-24,a41862c,global route (stopped),,,,2,,,,30 congestion iterations; 2 overflow on M6 left and the stage stopped on it; wire 2935752 um (2614556 before the mends); 36.9% used; 130.3 min on 10 threads; no timing taken; runs/flow_r18.rst
flow_r18b_grt,2026-12-25,2cac344,global route (stopped),,,,,,,,7 threads; stopped after 2 h 10 min without a result once 1fb75d5 replaced its RTL; runs/flow_r19.rst
flow_r19_place,2026-12-25,1fb75d5,placement,-0.0683,-15.2,,,,34754.2,179545,row test from R into d_cost and write queues 8 deep; 8 threads; after repair; 974 endpoints; worst the scan tree's adder chain; row test into d_cost +23.1 ps; rst_n to req_ready -55.2 ps; ideal clock; cell area and cells are synthesis's; runs/flow_r19.rst
flow_r19_cts,2026-12-25,1fb75d5,clock tree,-0.0755,-17.8,0.0061,,,,,end of the tree stage at SS; FF setup -15.5 ps and hold -9.8 ps; 4738 delay cells in the func hold repair's first pass; rst_n to req_ready -62.3 ps; d_cost +38.1 ps; req_ready_q +34.1 ps; shift +1737.7 / +5.6 ps; runs/flow_r19.rst
flow_r19_grt,2026-12-25,1fb75d5,global route (stopped),,,,,,,,8 threads; stopped after 41 minutes: its die (401.76 x 203.04 um) was sized from the netlist and not the frozen outline; runs/flow_r19.rst
flow_r19b_place,2026-12-25,f1c511d,placement,-0.0656,-6.2,,,,34754.2,179545,RTL of 1fb75d5 on the frozen outline (397.44 x 200.88 um; 47.2% at the floorplan); 7 threads; after repair; 783 endpoints; worst the scan tree's adder chain; row test into d_cost +46.0 ps and rst_n to req_ready -54.4 ps in a single-scene session; cell area and cells are synthesis's; picture doc/layout.png; runs/flow_r19.rst
flow_r19b_cts,2026-12-25,f1c511d,clock tree,-0.0796,-11.6,-0.0025,,,,200845,end of the tree stage at SS; FF setup -13.8 ps and hold -3.2 ps; 1707 func and 735 shift delay cells; single-scene session -97.6 ps into r_quad_full and -10.4 ps into d_cost; rst_n to req_ready -62.9 ps (-9.1 ps with its nets alone routed); own clock report fails bank 2's macro clock (25.8 ps late at SS); scan shift simulation passes 34426 flops; shift timing check and check-floorplan pass; runs/flow_r19.rst
flow_r19b_grt,2026-12-25,f1c511d,global route,-0.1095,-24.9,-0.0202,0,,,,8 threads; 0 overflow; 34.79% used (M2 45.6%, M3 47.1%); wire 2757270 um; routing 71.2 min, stage 76.0 min; FF setup +32.3 ps; hold -9.5 / -20.2 ps at SS / FF; runs/flow_r19.rst
flow_r20_place,2026-12-25,1c6613d,placement,-0.0666,-6.1,,,,34932.2,181663,RTL of b94dcf1 (row test on swizzled banks; R loads r_bank); 8 threads; after repair 936 endpoints; worst rst_n to req_ready; single-scene session: d_cost +50.0 ps; r_bank +95.8 ps; r_quad_full +195.6 ps; req_ready_q +65.0 ps; cell area and cells are synthesis's; runs/flow_r20.rst
flow_r20_cts,2026-12-25,1c6613d,clock tree,-0.0933,-40.4,0.0023,,,,202680,RTL of b94dcf1; port reference read on the placement estimate; end of the tree stage at SS; FF setup -29.1 ps and hold +2.3 ps; 9152 func and 1 shift delay cells; single-scene session d_cost -41.1 ps; rst_n to req_ready -75.7 ps; r_quad_full +37.3 ps; req_ready_q -7.1 ps; own clock report passes (skew 205.0 ps SS; port registers within 90.6 ps); scan shift simulation passes 34426 flops; check-floorplan and shift timing pass; signoff --early PARTIAL with 5 of 5 passing; runs/flow_r20.rst
flow_r20_grt,2026-12-25,1c6613d,global route (unfinished),,,,,,,,8 threads; not finished after 2 h 37 min (flow_r19b: 76 min); still in maze routing at a stack sample after 2 h 6 min; overflow not known; ends with the session; runs/flow_r20.rst
flow_r20_grt_b,2026-12-25,54bff35,global route (stopped),,,,,,,,second start of the stage at 0.15 on the tree of flow_r20; 8 threads; stopped in its 21st congestion iteration after 66 minutes (3 to 5 min each); runs/flow_r20.rst
grt_r21_adj10,2026-12-25,0828e1d,global route,-0.0987,-49.1,-0.0111,0,,,,every layer at 0.10 on the tree of flow_r20; stage script outside make; 8 threads; 12 congestion iterations; 41 min; 33.2% used (M2 46.3%; M3 45.0%); wire 2769780 um; FF setup +45.0 ps and hold -10.0 ps; taken as the stage output of flow_r20; runs/flow_r20.rst
flow_r20_route,2026-12-25,0828e1d,detailed route (first iteration),,,,,132476,,202680,FLOW_DRT_END_ITER=0 FLOW_ECO=0 on the global route of grt_r21_adj10; 14 threads; first iteration 81.8 min; stage 92.5 min; peak 48.9 GB; M2 end-of-line keep-out 36063 and shorts 14468; final stage 73 s and GDS 41 s (GDS check passes); picture doc/layout_routed.png; runs/flow_r20.rst
