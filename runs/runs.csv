run,level,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),global route overflow (tracks),DRC count,design area (um2),placed instances,record
slice-1,harq_slice,detailed placement,-67.7,-1173.6,3.7,not run,not run,13357,49241,slice_utilization.rst
slice-2,harq_slice,detailed placement,-60.5,-1627.6,0.7,not run,not run,not recorded,48985,slice_utilization.rst
top-1,harq_buffer,macro placement (MPL-0005),,,,not run,not run,,,mirrored_tracks.rst
slice-3,harq_slice,global route,-63.1,-1908.9,-10.9,23,not run,13379,49917,stale_netlist.rst
top-2,harq_buffer,detailed placement,-603.6,-453670.8,12.4,not run,not run,168868,68435,top_placement.rst
top-3,harq_buffer,detailed placement,-2170.8,-2056713.7,4.3,not run,not run,168615,66803,top_placement.rst
top-4,harq_buffer,global route,-714.8,-472210.9,1.8,195170,not run,168234,63353,top_placement.rst
slice-4,harq_slice,global route,-19.1,-74.8,-3.6,68,not run,11164,39951,slice_placement.rst
top-5,harq_buffer,global route,-876.5,-1350312.6,10.7,331879,not run,137038,67453,top_placement.rst
top-6,harq_buffer,global route,-1262.5,-1033368.8,8.2,194827,not run,139593,65430,top_columns.rst
slice-5,harq_slice,detailed placement,-71.7,-3816.1,-4.0,not run,not run,11418,42375,slice_equivalence.rst
top-7,harq_buffer,global route,-2429.9,-5606945.1,8.8,1275606,not run,143334,96194,top_columns.rst
top-8,harq_buffer,global route,-3120.5,-3419550.6,7.3,278964,not run,143031,93219,top_columns.rst
top-9,harq_buffer,global route,-4636.4,-4821922.3,11.7,173144,not run,142473,87986,top_columns.rst
top-10,harq_buffer,global route,-3857.0,-4121471.1,5.8,259607,not run,143018,92443,top_columns.rst
top-11,harq_buffer,global route,-3356.9,-4796443.2,12.4,131915,not run,142359,86054,top_columns.rst
top-12,harq_buffer,detailed placement (DPL-0033),,,,not run,not run,,,top_columns.rst
top-13,harq_buffer,global route,-1377.2,-3181997.4,8.3,163000,not run,143284,89307,top_columns.rst
slice-6,harq_slice,detailed placement,5.3,0.0,-4.8,not run,not run,11294,40143,slice_equivalence.rst
top-14,harq_buffer,global route,-1593.8,-474601.2,6.4,190016,not run,143182,88971,top_columns.rst
slice-7,harq_slice,detailed route (7 violations),not timed,not timed,not timed,not recorded,7,not recorded,not recorded,slice_routed.rst
slice-8,harq_slice,GDS and sign-off,17.9,0.0,6.9,83,0,11616,41092,slice_routed.rst
top-15,harq_buffer,global route,-1506.4,-487735.3,8.0,201225,not run,not recorded,89115,top_timing.rst
top-16,harq_buffer,global route,-1810.8,-224379.1,7.8,122811,not run,142767,82017,top_timing.rst
top-17,harq_buffer,global route,-920.0,-176828.6,3.6,102497,not run,142832,81816,top_timing.rst
top-18,harq_buffer,detailed placement (global route stopped),-7369.5,-5765674.4,11.3,not run,not run,143234,83416,top_timing.rst
top-19,harq_buffer,global route,-1464.3,-91311.0,12.9,278455,not run,143234,83416,top_timing.rst
top-20,harq_buffer,global route,-3863.5,-276025.0,3.2,184311,not run,143108,81769,top_timing.rst
top-21,harq_buffer,global route,-74.4,-1024.1,6.9,105726,not run,142792,76843,top_timing.rst
top-22,harq_buffer,global route,-100.1,-5053.0,7.1,97985,not run,142830,76677,top_timing.rst
top-23,harq_buffer,global route,-83.6,-332.8,5.5,102958,not run,142756,76304,top_timing.rst
top-24,harq_buffer,global route,-134.8,-1279.7,4.8,99451,not run,142816,77189,top_timing.rst
top-25,harq_buffer,global route,-133.1,-809.4,4.8,98772,not run,142816,77189,top_timing.rst
top-26,harq_buffer,global route,-319.8,-11706.2,7.4,3964,not run,143091,79562,top_routed.rst
top-27,harq_buffer,GDS and partial sign-off,-152.2,not recorded,-47.5,134,0,not recorded,not recorded,top_routed.rst
top-28,harq_buffer,GDS,-102.7,-2980.9,-194.5,1021,0,not recorded,not recorded,top_routed.rst
top-29,harq_buffer,detailed route,not timed,not timed,not timed,not recorded,0,not recorded,not recorded,top_routed.rst
top-30,harq_buffer,GDS,-74.0,-2976.7,-78.9,213,0,not recorded,not recorded,top_routed.rst
top-31,harq_buffer,ECO and GDS,-28.0,-2298.1,4.9,213,0,186212,101741,top_routed.rst
top-32,harq_buffer,ECO and GDS,-10.1,-269.7,-1.1,185,0,186212,not recorded,top_routed.rst
top-33,harq_buffer,detailed route (ECO stopped),not timed,not timed,not timed,184,0,not recorded,79613,top_routed.rst
top-34,harq_buffer,ECO and GDS,4.6,0.0,10.7,219,0,not recorded,76427,top_routed.rst
top-35,harq_buffer,ECO and GDS,19.2,0.0,10.3,152,0,not recorded,76427,top_routed.rst
top-36,harq_buffer,ECO and GDS,11.1,0.0,10.0,213,0,not recorded,79668,top_routed.rst
top-37,harq_buffer,ECO and GDS,0.3,0.0,10.5,168,0,not recorded,81490,top_routed.rst
top-38,harq_buffer,ECO and GDS,0.1,0.0,10.5,168,0,not recorded,81490,top_routed.rst
top-39,harq_buffer,ECO and GDS,0.1,0.0,10.5,168,0,not recorded,81490,top_routed.rst
top-40,harq_buffer,ECO and GDS,0.1,0.0,10.5,168,0,not recorded,81490,top_routed.rst
top-41,harq_buffer,ECO and GDS,-37.9,-1679.4,10.4,not recorded,0,not recorded,not recorded,top_routed.rst
top-42,harq_buffer,ECO and GDS,-29.0,-110.3,10.4,127,0,not recorded,not recorded,top_routed.rst
top-43,harq_buffer,ECO and GDS,-46.6,-110.3,11.8,92,0,not recorded,78818,top_routed.rst
top-44,harq_buffer,ECO and GDS,0.4,0.0,10.1,74,0,not recorded,78818,top_routed.rst
top-45,harq_buffer,GDS and whole sign-off (two runs),30.4,0.0,10.0,103,0,not recorded,79271,top_routed.rst
slice-9,harq_slice,whole sign-off (layout of slice-8),17.9,0.0,6.9,not run,0,not recorded,not recorded,slice_routed.rst
top-46,harq_buffer,ECO and GDS,24.0,0.0,10.4,114,0,not recorded,76752,top_routed.rst
top-47,harq_buffer,ECO and GDS (sign-off stopped),24.0,0.0,10.4,114,0,not recorded,76752,top_routed.rst
top-48,harq_buffer,GDS and whole sign-off,17.5,0.0,10.4,102,0,not recorded,74284,top_routed.rst
top-49p,harq_buffer,global route (soft blockages at the channel mouths; not taken),45.0,0.0,8.5,100,not run,not recorded,74312,top_margin.rst
top-49s,harq_buffer,detailed placement,28.8,0.0,1.2,not run,not run,142108,66707,size_stages.rst
slice-10,harq_slice,detailed placement (CI),14.4,0.0,-1.8,not run,not run,11304,40229,slice_equivalence.rst
slice-11,harq_slice,GDS (direct load write; free register policy),-1.8,not recorded,7.8,not run,not run (router 0),not recorded,42572,closure.rst
slice-11e,harq_slice,GDS with a routed ECO (both corners; not taken),1.1,not recorded,10.3,not run,not run (router 0),not recorded,not recorded,closure.rst
slice-12,harq_slice,routed ECO at the slow corner alone (not taken),-10.4 (ECO's own),not recorded,29.4 (ECO's own),not run,not run (router 0),not recorded,not recorded,closure.rst
slice-12n,harq_slice,GDS (area recovered; no ECO),-8.4,not recorded,not recorded,not run,not run (router 0),not recorded,not recorded,closure.rst
slice-13,harq_slice,GDS (input buffer gates from its occupancy),11.3,0.0,4.6,not run,not run (router 0),not recorded,not recorded,closure.rst
top-50,harq_buffer,ECO and GDS (gated stages; splitter; on slice-11e),38.6,0.0,-0.9,not run,not run (router 0),not recorded,not recorded,closure.rst
top-51,harq_buffer,ECO and GDS (hold aim 12 ps; on slice-12n),11.6 (ECO's own),0.0,14.3 (ECO's own),not run,not run (router 0),not recorded,not recorded,closure.rst
top-52,harq_buffer,ECO and GDS (on slice-13),15.9,0.0,13.9,11,not run (router 0),not recorded,65817,closure.rst
rel-1-slice,harq_slice,whole sign-off from an empty build folder (commit fb513dd; layout of slice-13),11.3,0.0,4.6,not run,0,5931,40900,release.rst
rel-1-top,harq_buffer,whole sign-off from an empty build folder (commit fb513dd; layout of top-52; unfinished at landing),15.9,0.0,13.9,11,0 (run of its own),not recorded,not recorded,release.rst
top-52r,harq_buffer,whole sign-off with --record (main build; layout of top-52),15.9,0.0,13.9,11,0,11215,not recorded,release.rst
slice-13w,harq_slice,whole sign-off with the slice's own testbench (main build; layout of slice-13),11.3,0.0,4.6,not run,0,5931,not recorded,slice_mutants.rst
rel-2-slice,harq_slice,whole sign-off (rel-1's build folder at commit 2e167b8; layout of slice-13),11.3,0.0,4.6,not run,0,5931,not recorded,release.rst
rel-2-top,harq_buffer,whole sign-off (rel-1's build folder at commit 2e167b8; layout of top-52),15.9,0.0,13.9,11,0,11215,363178,release.rst
rel-3-slice,harq_slice,whole sign-off from an empty build folder (commit 9293e9b; layout of slice-13),11.3,0.0,4.6,not run,0,5931,not recorded,release.rst
rel-3-top,harq_buffer,whole sign-off from an empty build folder (commit 9293e9b; layout of top-52),15.9,0.0,13.9,11,0,11215,363178,release.rst
slice-13c,harq_slice,whole sign-off with the slice testbench's third run (main build at commit 4db0566; layout of slice-13),11.3,0.0,4.6,not run,0,5931,not recorded,slice_mutants.rst
top-53,harq_buffer,ECO and GDS (fourth size attempt; on slice-13),-14.2 (sign-off),-29.5 (sign-off),14.7 (ECO's own),8,0 (router),not recorded,60859,size_fourth.rst
top-54t,harq_buffer,ECO and GDS in a trial build folder (settings registers in the middle; sign-off slack check alone),16.6,0.0,13.4,12,0 (router),not recorded,60475,size_fourth.rst
top-54,harq_buffer,whole sign-off (main build; same final DEF as top-54t; rtl check ended in an error),16.6,0.0,13.4,12,not run (stopped),not recorded,60475,size_fourth.rst
top-55,harq_buffer,ECO and GDS (load queue entries as registers; on slice-13),19.9 (ECO's own),0.0,14.4 (ECO's own),10,0 (router),not recorded,60610,size_fourth.rst
top-55r,harq_buffer,whole sign-off with --record (main build; layout of top-55),19.4,0.0,13.9,10,0,10097,not recorded,size_fourth.rst
rel-4-slice,harq_slice,whole sign-off from an empty build folder (commit 3eb63d1; layout of slice-13),11.3,0.0,4.6,not run,0,5931,not recorded,release.rst
rel-4-top,harq_buffer,whole sign-off from an empty build folder (commit 3eb63d1; layout of top-55),19.4,0.0,13.9,10,0,10097,357971,release.rst
top-56,harq_buffer,ECO and GDS (allocator waits for load request room; on slice-13),34.3 (ECO's own),0.0,14.4 (ECO's own),14,0 (router),not recorded,60763,load_requests.rst
top-56r,harq_buffer,whole sign-off with --record (main build; layout of top-56),37.6,0.0,13.9,14,0,10327,not recorded,load_requests.rst
rel-5-slice,harq_slice,whole sign-off from an empty build folder (commit 2995839; layout of slice-13),11.3,0.0,4.6,not run,0,5931,not recorded,release.rst
rel-5-top,harq_buffer,whole sign-off from an empty build folder (commit 2995839; layout of top-56),37.6,0.0,13.9,14,0,10327,358124,release.rst
rel-5r-slice,harq_slice,release run on the rel-5 build (SIGNOFF FAIL: mutants 24 of 30),11.3,0.0,4.6,not run,0,5931,not recorded,release.rst
rel-5r-top,harq_buffer,release run on the rel-5 build (SIGNOFF FAIL: levels),37.6,0.0,13.9,14,0,10327,358124,release.rst
slice-14,harq_slice,GDS (first spare plan: 17 groups with a spot within 25 um; tie nets renamed),32.4 (sign-off SS),0.0,8.0 (sign-off FF),not run,0 (sign-off drc),11327,40742,spare_cells.rst
top-57,harq_buffer,ECO and GDS (first spare plan: 30 groups; on slice-14),29.2 (ECO's own),0.0,12.9 (ECO's own),11 on 10 edges,0 (router),140446,61039,spare_cells.rst
top-57o,harq_buffer,ECO and GDS (top-57 with a settings guide and route setup; not kept),17.0 (ECO's own),0.0,13.6 (ECO's own),34 on 31 edges,0 (router),140426,60866,top_overflow.rst
slice-15,harq_slice,GDS (second spare plan: 34 groups; every cell within 19 um; a cover for each clock),23.2 (sign-off SS),0.0,10.0 (sign-off FF),not run,not run (router 0),11354,40946,spare_cells.rst
top-58,harq_buffer,ECO and GDS (second spare plan: 61 groups; on slice-15; ECO aim 10 ps),18.8 (sign-off SS),0.0,15.2 (sign-off FF),11 on 9 edges,0 (router),140497,61241,spare_cells.rst
top-58n,harq_buffer,ECO and GDS (top-58 without the top's spares; comparison only),19.6 (sign-off SS),0.0,14.1 (sign-off FF),15 on 13 edges,0 (router),140400,60509,spare_cells.rst
top-59,harq_buffer,ECO and GDS (top-58 with the ECO aimed at 35 ps),32.3 (sign-off SS),0.0,14.6 (sign-off FF),11 on 9 edges,0 (router),140497,61241,spare_cells.rst
slice-16,harq_slice,GDS (second spare plan with supplies connected by the stage; layout of release 1.4),29.1 (sign-off SS),0.0,3.9 (sign-off FF),not run,0 (sign-off drc),11354,40946,spare_cells.rst
top-60,harq_buffer,ECO and GDS (54 spare groups; on slice-16; ECO aim 35 ps; layout of release 1.4),29.1 (sign-off SS),0.0,12.3 (sign-off FF),9 on 8 edges,0 (sign-off drc),140473,61276,spare_cells.rst
rel-6-slice,harq_slice,whole sign-off from an empty build folder (commit 36d8c4d; layout of slice-16),29.1,0.0,3.9,not run,0,6060,not recorded,release.rst
rel-6-top,harq_buffer,whole sign-off on the rel-6 build (commit 36d8c4d; layout of top-60; made again at twelve jobs after a kill for memory),29.1,0.0,12.3,9 on 8 edges,0,10497,357989 (and 3912 spare cells),release.rst
rel-6r-slice,harq_slice,release run on the rel-6 build (SIGNOFF FAIL: mutants 24 of 30),29.1,0.0,3.9,not run,0,6060,not recorded,release.rst
rel-6r-top,harq_buffer,release run on the rel-6 build (SIGNOFF FAIL: levels),29.1,0.0,12.3,9 on 8 edges,0,10497,357989 (and 3912 spare cells),release.rst
slice-17,harq_slice,GDS (the mended RTL; die 162.864 x 101.790 um over the outline limit; not kept),not run,not run,not run,not run,not run,not recorded,not recorded,port_faults.rst
top-61,harq_buffer,ECO and GDS on slice-17 (die 778.74 x 259.58 um over the outline limit; not kept),not recorded,not recorded,not recorded,128 on 127 edges,0 (router),not recorded,not recorded,port_faults.rst
slice-18,harq_slice,GDS (span search slimmed and two set-up registers formed instead of stored; outline 162.432 x 101.52 um),18.7 (sign-off SS),0.0,7.4 (sign-off FF),not run,0 (sign-off drc),11750,44782,port_faults.rst
top-62,harq_buffer,ECO and GDS on slice-18 (sign-off size 42050 of 42000; hold misses at the drain output stage; not kept),14.8 (sign-off SS),0.0,-33.2 (sign-off FF),166 on 161 edges,0 (router),142625,76408,port_faults.rst
top-63,harq_buffer,ECO and GDS on slice-18 (one decoder for the invalidate hold-back; Nref's dividend through the skid; layout of the sign-off runs so-7),26.0 (sign-off SS),0.0,14.0 (sign-off FF),145 on 141 edges,0 (sign-off drc),142667,75779,port_faults.rst
so-7-top,harq_buffer,whole sign-off with --record on top-63 (SIGNOFF FAIL: levels; size open),26.0,0.0,14.0,145 on 141 edges,0,not recorded,361772 (and 3876 spare cells),port_faults.rst
so-7-slice,harq_slice,whole sign-off with --record on slice-18 (SIGNOFF OPEN: mutants 24 of 30; made again as so-7s after the top's size change and the span case),18.7,0.0,7.4,not run,0,6060,not recorded,port_faults.rst
so-7s,harq_slice,whole sign-off with --record on slice-18 (SIGNOFF OPEN: mutants 25 of 30 with both benches),18.7,0.0,7.4,not run,0,6060,not recorded,port_faults.rst
slice-19,harq_slice,GDS (drain messages back to back and span-row clear; first look),1.5 (signoff --only slack SS),not recorded,5.8 (signoff --only slack FF),not run,not run,not recorded,not recorded,requirement2.rst
top-64,harq_buffer,ECO and GDS on slice-19 (slice clock pin min period -3.1 ps; size 42635; not kept),not recorded,not recorded,not recorded,not recorded,0 (router),not recorded,not recorded,requirement2.rst
slice-20,harq_slice,GDS (drain order fix; prior words past W; repair aims at 15 ps),11.8 (signoff --only slack SS),not recorded,8.6 (signoff --only slack FF),not run,not run,not recorded,not recorded,requirement2.rst
top-65,harq_buffer,ECO and GDS on slice-20 (size 43036; not kept),32.5 (signoff --only slack SS),not recorded,11.3 (signoff --only slack FF),not recorded,0 (router),not recorded,not recorded,requirement2.rst
slice-21,harq_slice,GDS (load slots beside the queue heads; die 162.000 x 101.250 um; layout of so-8),23.7 (signoff --only slack SS),not recorded,4.7 (signoff --only slack FF),not run,0 (router),11325,40876,requirement2.rst
top-66,harq_buffer,ECO and GDS on slice-21 (layout of so-8),26.5 (signoff --only slack SS),0.0,14.1 (signoff --only slack FF),39 on 38 edges,0 (router),140733,62118,requirement2.rst
so-8-slice,harq_slice,whole sign-off with --record on slice-21 (SIGNOFF OPEN: mutants 25 of 30),23.7,0.0,4.7,not run,0,not recorded,not recorded,requirement2.rst
so-8-top,harq_buffer,whole sign-off with --record on top-66 (SIGNOFF OPEN: size 42775; levels),26.5,0.0,14.1,39 on 38 edges,0,not recorded,358403 (and 3780 spare cells),requirement2.rst
slice-22,harq_slice,GDS (span unit during the combiner's tail; FINISH state removed; layout of so-9),18.1 (signoff --only slack SS),not recorded,3.1 (signoff --only slack FF),not run,0 (router),not recorded,not recorded,requirement2.rst
top-67,harq_buffer,ECO and GDS on slice-22 (5b535a4: column end counts; hold -9.7 ps from drain_ready at FF; not kept),49.6 (signoff --only slack SS),not recorded,-9.7 (signoff --only slack FF),28 on 27 edges,0 (router),not recorded,not recorded,requirement2.rst
top-68,harq_buffer,ECO and GDS on slice-22 (4d0ebb3: held load request follows kept),25.8 (signoff --only slack SS),0.0,14.1 (signoff --only slack FF),19 on 18 edges,0 (router),not recorded,not recorded,requirement2.rst
top-69,harq_buffer,ECO and GDS on slice-22 (ccec412: stale done-order entries; layout of so-9),22.9 (signoff --only slack SS),0.0,14.2 (signoff --only slack FF),15 on 14 edges,0 (router),not recorded,not recorded,requirement2.rst
so-9a,harq_slice,whole sign-off with --record on slice-22 at 28a48a1 (SIGNOFF FAIL: design bench/inside; mutants 25 of 30; made again as so-9s),18.1,0.0,3.1,not run,0,not recorded,not recorded,requirement2.rst
so-9s,harq_slice,whole sign-off with --record on slice-22 (SIGNOFF OPEN: mutants 25 of 30),18.1,0.0,3.1,not run,0,not recorded,not recorded,requirement2.rst
so-9,harq_buffer,whole sign-off with --record on top-69 (SIGNOFF FAIL: gatesim rows from seed 3; size 43167 and levels open),22.9,0.0,14.2,15 on 14 edges,0,not recorded,360310 (and spare cells apart),requirement2.rst
top-70,harq_buffer,ECO and GDS on slice-22 (ac68bd5: settings held off while preset_n is low),41.2 (signoff --only slack SS),0.0,13.5 (signoff --only slack FF),15 on 14 edges,0 (router),not recorded,not recorded,power_up_settings.rst
so-gs70,harq_buffer,signoff --only gatesim on top-70 (every run passes from every start state; only the pending row of the old miss failed),not run,not run,not run,not run,not run,not recorded,not recorded,power_up_settings.rst
so-10s,harq_slice,whole sign-off with --record on slice-22 with the bench of c6da174 (SIGNOFF OPEN: mutants 25 of 30),18.1,0.0,3.1,not run,0,not recorded,not recorded,power_up_settings.rst
so-10,harq_buffer,whole sign-off with --record on top-70 (SIGNOFF OPEN: size 42876 and levels),41.2,0.0,13.5,15 on 14 edges,0,not recorded,360370 (and spare cells apart),power_up_settings.rst
so-10p,both,project checks on slice-22 and top-70 (all pass; make bench-throughput fails on the two 8-lane misses),25.4 (flat slow),not run,7.1 (flat fast),not run,not run,not recorded,360370,power_up_settings.rst
turn-23,both,scratch monitors of make bench-throughput's twelve-beat case (200 transport blocks on each codeword) on ad9066d: grant to drain end 65.3 cycles mean at 16 lanes and 66.8 at 8 (67.5 at 16 lanes on 9b1f4a1),not run,not run,not run,not run,not run,not recorded,not recorded,short_block_turn.rst
fifo-23,harq_buffer,scratch builds of the workload modes and burst runs at ingress FIFO depths 24 23 22 (16 16 16; 15 15 15; 14 14 14 fails),not run,not run,not run,not run,not run,not recorded,not recorded,short_block_turn.rst
slice-23,harq_slice,GDS on ad9066d without ECO (signoff --only slack),-13.0 (drain_ready into u_drain's clock gates),-41.6,-0.4 (cfg_level[7]),not run,0 (router),not recorded,not recorded,short_block_turn.rst
slice-23e,harq_slice,GDS with a slow-corner setup ECO then a fast-corner hold ECO (signoff --only slack),-72.8 (cfg_level[53]),-178.8,10.3,not run,0 (router),not recorded,not recorded,short_block_turn.rst
slice-23g,harq_slice,GDS with one ECO session of both corners and any gain (its sign-off run stopped for the RTL mend),-9.2 (ECO's own report),not recorded,9.8 (ECO's own report),not run,0 (router),not recorded,not recorded,short_block_turn.rst
slice-24,harq_slice,GDS on 7082777 with the ECO (signoff --only slack; the whole run so-11a failed goals at 16843 um2),17.8,0.0,5.4,not run,0,16843,not recorded,short_block_turn.rst
slice-25,harq_slice,GDS on 864ea97 with the ECO (ca72818 changes a comment; its synthesis gives the same netlist),13.3,0.0,5.4,not run,0,16490,38765,short_block_turn.rst
so-11s,harq_slice,whole sign-off with --record on slice-25 (SIGNOFF OPEN: mutants 24 of 30),13.3,0.0,5.4,not run,0,16490,not recorded,short_block_turn.rst
top-71,harq_buffer,ECO and GDS on slice-24's views (signoff --only slack),17.1,0.0,-2.3 (drain_ready into u_drain.invalidate_sent),not recorded,0 (router),not recorded,not recorded,short_block_turn.rst
top-71b,harq_buffer,as top-71 with the ECO routing a round for any gain (the same layout),not run,not run,not run,not recorded,0 (router),not recorded,not recorded,short_block_turn.rst
top-71c,harq_buffer,as top-71 with a second ECO session at the fast corner alone aiming at 4 ps of hold (signoff --only slack),-43.8 (load_tag into u_load's skid),not recorded,7.4,not recorded,0 (router),not recorded,not recorded,short_block_turn.rst
top-72,harq_buffer,ECO (both corners then the fast corner alone) and GDS on slice-25 (signoff --only slack),42.0,0.0,11.5,130 on 116 edges (make harq_buffer-groute; all with free tracks),0 (router),201305,not recorded,short_block_turn.rst
so-11,harq_buffer,whole sign-off with --record on top-72 (SIGNOFF OPEN: size 43116 and levels),42.0,0.0,11.5,130 on 116 edges,0,201305,365249 (and spare cells apart),short_block_turn.rst
so-11m,harq_slice,signoff --only mutants on slice-25 with the slice bench of ef383bd (24 of 30 and 17 of 20 as in so-11s),not run,not run,not run,not run,not run,not recorded,not recorded,short_block_turn.rst
so-11p,both,project checks on slice-25 and top-72 (all pass; make bench-throughput fails on the 8-lane retransmission run),26.1 (flat slow),not run,6.3 (flat fast),not run,not run,not recorded,365249,short_block_turn.rst
top-73,harq_buffer,ECO (both corners then the fast corner alone) and GDS on slice-25 with the top synthesized at high effort (signoff --only slack),33.0,0.0,13.1,91 on 70 edges (make harq_buffer-groute; all with free tracks),0 (router),201305,363717 (and spare cells apart),top_effort.rst
so-12s,harq_slice,whole sign-off with --record on slice-25 with the slice bench of ac35382 (SIGNOFF PASS; mutants 26 of 30 and 17 of 20),13.3,0.0,5.4,not run,0,16490,not recorded,top_effort.rst
so-12,harq_buffer,whole sign-off with --record on top-73 (SIGNOFF PASS),33.0,0.0,13.1,91 on 70 edges,0,201305,363717 (and spare cells apart),top_effort.rst
so-12p,both,project checks on slice-25 and top-73 (all pass; test-withdrawn failed at 44ee41f and passes at 2250ca2; make bench-throughput not run again as the RTL is that of so-11p),20.8 (flat slow),not run,9.7 (flat fast),not run,not run,not recorded,363717,top_effort.rst
so-13s,harq_slice,whole sign-off with --record on slice-25 rebuilt from c7c2bfb with the top bench of c7c2bfb (SIGNOFF PASS; mutants 26 of 30 and 17 of 20),13.3,0.0,5.4,not run,0,16490,not recorded,parser_reciprocals.rst
so-13,harq_buffer,whole sign-off with --record on top-73 rebuilt from c7c2bfb with the top bench of c7c2bfb (SIGNOFF PASS),33.0,0.0,13.1,not run,0,201305,not recorded,parser_reciprocals.rst
tp-41,both,make bench-throughput at 7bff7fd (every figure meets its limit at 16 and 8 lanes; BENCH_LANES=12 passes too),not run,not run,not run,not run,not run,not recorded,not recorded,narrow_combiner.rst
turn-41,both,scratch monitors in the allocator in the throughput run at 16 and 8 lanes (slice given again 65.2 to 66.8 cycles after its grant on average),not run,not run,not run,not run,not run,not recorded,not recorded,narrow_combiner.rst
so-14a,harq_slice,whole sign-off with --record on slice-25 at 07e2e8c (SIGNOFF PASS; superseded by 7bff7fd and the slice bench of f71b036),13.3,0.0,5.4,not run,0,16490,not recorded,narrow_combiner.rst
so-14,harq_buffer,whole sign-off with --record on top-73 at 7bff7fd (SIGNOFF FAIL: levels only; it ran before so-14s),33.0,0.0,13.1,not run,0,201305,not recorded,narrow_combiner.rst
so-14p,both,project checks that read the RTL (throughput at 7bff7fd; four-state and selftest; crossing; probe; bench-slice 6 of 6 at f71b036; bench-slice at 8 lanes 5 of 6),not run,not run,not run,not run,not run,not recorded,not recorded,narrow_combiner.rst
so-14s,harq_slice,whole sign-off with --record on slice-25 at f71b036 (SIGNOFF PASS; mutants 26 of 30 and 18 of 20),13.3,0.0,5.4,not run,0,16490,not recorded,narrow_combiner.rst
