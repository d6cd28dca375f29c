run,level,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,note
sram_r90_trial_kit_lef,trial,route,,,,,,,DRT-0073 no access point on the R90 SRAM
sram_r0_trial,trial,route,,,,,0,,upright SRAM in a taller core as a reference
sram_r90_trial_access_band,trial,route,,,,,0,,266 of 266 SRAM pins routed; grid connected
branch_first_run,pimc_branch,place,-695.7,-433.4,0.7,,,12256,74515 cells synthesized; utilization 61.3%
branch_first_run,pimc_branch,place_repair,-417.9,-304.6,9.7,,,12283,92120 cells; utilization 61.5%
top_first_run,pimc_top,place_repair,-648.6,-154.3,,0.10 (global placement),,14692,114857 cells; stand-in partitions of the planned 130 x 65 um; 59.6% of the top's rows
top_route_standin_regions,pimc_top,global_place,,,,,,,GPL-0305: RX strip station groups stuck at overflow 0.7; strip regions removed
top_route_standin,pimc_top,place,-2508.7,-810.4,,,,,ideal clocks; 82209 synthesized cells; stand-in partitions at 202.176 x 102.06; die 484.38 x 430.38
top_route_standin_cts_macro_tree,pimc_top,cts,-1834.5,,,,,,partitions and 79 clock gates on one macro tree; 545 ps setup skew; repair stalled and stopped
top_route_standin,pimc_top,cts,-1787.6,-806.6,-456.6,,,15906,105776 cells; 7764 hold buffers; 546 ps skew between gated branches
top_route_standin,pimc_top,grt,,,,0,,,11 extra iterations; 1760502 um; no incremental repair
top_route_standin,pimc_top,route,,,,,,,stopped at 30% of iteration 0: 24.7 GB (budget 16 GB); 10066 violations in progress; no GDS
branch_route,pimc_branch,place_repair,,,,,,,68275 cells synthesized (pipelined RTL); repair began at -53.9 ps
branch_route,pimc_branch,cts,1.4,,20.0,,,,7617 hold buffers; 257 ps setup skew to clock gates; SRAM clock on a register-tree leaf
branch_route,pimc_branch,grt,-0.1,,,0,,,26.4% of routing capacity used
branch_route,pimc_branch,route,-9.8,-0.016,10.8,0,0,9394.9,sign-off figures; 74233 placed cells; 54.4% utilization; IR 0.28%; 22 clock pins over the TT slew limit
branch_route_eco,pimc_branch,route,,,,,,,ECO on the routed database stopped: incremental global route single-threaded for over 25 min
top_place_spine,pimc_top,place,-1366.7,-922.9,,,,15624,spine 56 um; RX strip stations fixed at their pins; 28509 of 98832 cells outside the spine; stand-in partitions
top_place_spine,pimc_top,place,-2300.7,-398.9,,,,,spine 72 um and density 0.70; spine logic spread along the strips; stand-in partitions
top_place_spine,pimc_top,place,-1027.2,-180.5,,,,14908,strips and channels blocked during global placement; no placement groups; 10715 repair buffers; stand-in partitions
top_cts_arrival,pimc_top,cts,-554.0,-60.2,-88.1,,,,stand-in partitions; gates SRAMs and partitions hung by arrival; free 474-548 ps and gated 438-538 ps at SS; 8309 hold buffers
top_route_views,pimc_top,place,-586.9,-404.6,,,,14926,routed partition views of 04:31; partition x snapped to the abstract's own M5 strap offset; 10498 repair buffers
top_route_views_unbuffered,pimc_top,cts,,,,,,,partition clk pins hung directly on high nets with up to 166 um of wire; partition registers 499-765 ps; stopped during repair
top_route_views,pimc_top,cts,-587.6,-106.7,-82.9,,,15983,105406 cells; BUFx12 per partition clk pin; free 489-555 and gated 476-608 ps at SS; partitions 515-627 ps; 7793 hold buffers
top_route_views,pimc_top,grt,,,,6,,,GRT-0116 after 30 extra iterations; 6 M6 edges over u_branch7; 1474557 um; 26:43
branch_route_cts2,pimc_branch,route,-5.1,-0.006,9.9,0,0,9397.3,full sign-off with --record; 74265 placed cells; port buffers in; scan-enable slew and gatesim fail
branch_route2_grt1,pimc_branch,grt,,,,,,,GRT-0232 in the incremental route after repair; M2 43.7% and M3 37.3% before it; 25% reduction on every layer
branch_route2,pimc_branch,cts,0.4,,20.0,,,,placement met setup before the tree; all 22 clock gates got a buffer of their own
branch_route2,pimc_branch,grt,0.094,,20.0,0,,,M2 and M3 at 20% for global routing (grt_pre.tcl); 450555 um; 157 hold buffers
branch_route2,pimc_branch,route,-13.5,-0.078,10.4,0,0,9375.7,full sign-off with --record; DRT 0 violations in 1:50:03; electrical and gatesim now pass; slack and clocks open
top_standin,pimc_top,place,-235.0,-21.9,,,,,RTL 66bc767 with one-hot tracker selects; stand-in views; worst the projection write mask
top_standin,pimc_top,cts,-129.4,-0.47,-90.7,,,,scan_out[32] worst; 7470 hold buffers of BUFx2
top_tree_views_1,pimc_top,cts,-112.4,-2.65,-66.9,,,,RTL 66bc767; partition tree views; ICGx1; hold repair stopped at RSZ-0064 after about 1300 buffers
top_tree_views,pimc_top,place,-441.7,-35.6,,,,,RTL 08d0cbd; write mask as a chain of 30 BUFx3 per net
top_tree_views,pimc_top,cts,-3.3,-0.0043,-13.7,,,,trunks per partition; ICGx4; macro-net clusters; HB cells free for hold; 7027 hold buffers
top_tree_views,pimc_top,grt,,,,0,,,30 extra iterations; 1424709 um; 39:38
branch_eco,pimc_branch,eco,15.2,0,10.4,0,0,9375.7,threshold-voltage ECO (160 swaps) on the routed database; full sign-off with --record; slack passes; routing check killed for memory; clocks open
top_routed_views,pimc_top,place,-439.6,-34.5,,,,,RTL 2a33be8; routed partition views; ideal clocks before the tree
top_routed_views,pimc_top,cts,-14.8,-0.117,-12.7,,,,1821 hold buffers; u_branch0 and u_branch1 90 and 104 ps late
top_routed_views,pimc_top,grt,,,,0,,,29 extra iterations; 1440814 um; 40:30
top_routed_views,pimc_top,route,,,,,5381,,"DRT stopped after 2 repair iterations (38297 initial, 6853, 5381); 42.6 GB peak on 10 threads; no routed database"
top_plan_pins_s7a,pimc_top,cts,-2.0,,-27.3,,,,90 um spine; ports moved by the flow's I/O placement; 3940 hold buffers
top_plan_pins_s7a,pimc_top,grt,,,,0,,,24 extra iterations; 17:18; M2 29.9% M3 37.9%
top_plan_pins_s7b,pimc_top,cts,,,-435.8,,,,ports of the pin plan; tree rooted at the west-edge clk port: registers 480 to 1106 ps; stopped in hold repair
top_plan_pins_s7c,pimc_top,cts,-377.7,,-115.2,,,,root at the spine and strip groups: registers 507 to 570 ps; west-edge crossings repaired over the partitions
top_plan_pins_s7d,pimc_top,cts,-646.3,-21.497,-122.8,,,,crossings held unrepeated; scan_out[7] -669 ps; stations of west branches east of the spine; GRT stopped
top_plan_pins_s7e,pimc_top,cts,,,,,,,stations over their pins; repair stopped with ODB-0373 on a held crossing net
top_crossings_standin_place,pimc_top,place,-440.9,,,,,,stand-in partition; west-edge crossing pairs before global placement; txref_in +193.2 ps and scan_out +309.0 ps at placement
top_crossings_standin_groups,pimc_top,cts,,,,,,,stand-in; 50 um strip groups as sinks of the main tree: free registers' mean 633 ps; rejected
top_crossings_standin_clocks,pimc_top,cts,,,,,,,stand-in; group nets as clocks of their own: subtrees 53 to 56 ps; trunk misses to 75 ps
top_crossings_standin_trunks,pimc_top,cts,,,,,,,stand-in; trunks rebuilt from their own delay: groups within 28 ps; partitions to 57 ps
top_crossings,pimc_top,cts,-126.8,-2.164,-2.3,,,,routed partition views; crossing pairs; strip groups within -30.5 to +20.0 ps; branches 1 4 7 late by 67 to 76 ps
top_crossings_grt,pimc_top,grt,-3.0,-0.003,,0,,,global-route parasitics in a separate session (SS only); 8:18; M2 31.3% M3 36.5%
top_crossings_route,pimc_top,route,,,,,26102,,first pass 1:07:55 at 8 threads (38297 in top_routed_views); killed by OOM at 40.4 GB in iteration 1 beside the CI trial
top_crossings_place2,pimc_top,place,-422.1,-42.339,,,,,placed again after the crossing fix for unbuffered ports; scan shift passes on 41 chains
top_route,pimc_top,route,,,,0,9,,iterations 0 to 4 in 3:23:43 at 8 threads (26419 3391 1939 68 9); peak 39.8 GB; antennas clean; 9 markers against VDD/VSS
top_route_final,pimc_top,final,,,,,,,6_final odb spef gds written; 566 nets share a name with an instance so the SPEF reads incompletely; no sign-off yet
top_eco,pimc_top,final,-203.4,-7.541,-26.6,0,9,,566 nets renamed on the routed top; SPEF reads whole; signoff FAIL 18 passed (electrical slack clocks gatesim ir lvs routing drc levels; crossings passes with entries); scan shift passes on final netlists
top_next,pimc_top,grt,-388.3,-10.095,,0,,,trial to global route with station reset leaves and row gaps blocked; +3.2 ps after the tree; gap blockage detoured held crossing nets (715 ps on txref_in[188]) and was removed
top_pdn,trial,place,,,,,,,own drop estimate of five grids on the placed top of top_next; 0.6 um M8 at 4 um and SRAM M5 straps chosen (M6 pads 0.53 um tall)
top_grt_a,trial,grt,-11.1,-0.075,,0,,,grid with capped stacks; row gaps open; resistance-aware
top_grt_b,trial,grt,-43.6,-1.036,,0,,,as top_grt_a without resistance-aware layer assignment
top_grt_c,trial,grt,-10.0,-0.069,,0,,,as top_grt_a with row gaps blocked; 86 of 429 held nets over 60 um below M6
top_grt_d,trial,grt,-14.0,-0.123,,0,,,chosen grid; row gaps blocked; resistance-aware; held nets 66.8 mm on M6
top_grt_e,trial,grt,-14.5,-0.125,,0,,,as top_grt_d with row gaps open; held nets 46.5 mm on M6
top_trial,pimc_top,cts,,,-62.7,,,,trunk model 0.75 ps/um and a delay at the free registers' root; tree worse (free registers 621.5 to 750.1 ps); hold repair stopped at -62.7 ps (TNS -10.0 ns); root delay not in the flow
branch_next,pimc_branch,route,-6.8,,20.0,0,3,,rebuilt from the current RTL; four long clock leaves split; M2 84%; slack at global route; detailed route stopped at 3 markers in iteration 53; route now bounded at iteration 20
top_grid,pimc_top,grt,-24.0,-0.326,-16.0,0,,,committed flow on the branch_eco views; new grid and row-gap blockage; resistance-aware; after the tree -6.1 ps and 14687 hold buffers; 208 slew pins left after repair (113 at held-net crossing buffers)
branch_next_route,pimc_branch,route,,,,0,8,,bounded route from the kept global-route database; 8 markers at the bcast pins after iteration 20
branch_next_fix,trial,route,,,,,154,,route-fix stage by hand on branch_next_route: 405 nets rerouted over the whole die; 8 markers became 154 after 10 iterations in 68 min
branch_pins,pimc_branch,signoff,15.4,0.000,10.4,0,0,9286.2,bcast pins every fourth M4 track and the rest every third; route clean in iteration 6; 17 SLVT swaps; SIGNOFF PASS
top_pins_grt,pimc_top,grt,-51.0,-2.465,8.2,0,,,views of branch_pins; after the tree -25.7 ps and +22.0 ps; 14886 hold buffers; every partition's registers 5 to 54 ps after the free registers' mean; 448 slew violations before repair
top_trunks_grt,pimc_top,grt,-43.8,-1.393,6.5,0,,,trunks from the root buffer's input with BUFx12f and delay by repeater count; partitions within -5.2 to +6.1 ps of the free registers' mean; after the tree -20.8 ps and +22.0 ps; 451 slew violations before repair
top_trunks_route,pimc_top,route,,,,0,41,,detailed route to iteration 4 in 4:39:07 (peak 42.6 GB): 25323/3317/1919/102/41 violations; 7 shorts on M6
top_trunks_signoff_partial,pimc_top,signoff,-84.2,,-13.5,0,41,,sign-off without the DRC deck (partial): 9 setup endpoints at TX inputs behind held crossing nets; 564 slew pins; 5 shorts; IR 1.75%/1.24%; gatesim 22 of 22
top_trunks_signoff,pimc_top,signoff,-84.2,-0.182,-13.5,0,35,16613.2,complete sign-off SIGNOFF FAIL (levels only by a stale pending row); DRC 20 M4.W.2 and 15 at the M6 shorts (458 of 2288 windows); M6.W.2 gone; 7 shorts; routed-rule check ended by the kernel for memory
top_guides_grt,pimc_top,grt,-39.2,-1.159,19.0,0,,,"held crossing nets guided onto M6 and M7; slew repair with 20% margin (1157 found, 1094 buffers); hold repair to 25 ps at global route (471 buffers, RSZ-0064)"
top_guides_route,pimc_top,route,3.8,0.000,-22.7,0,1,,"detailed route to iteration 8 in 3:59:55 on 10 threads (peak 44.8 GB): 25484/3254/1829/77/7/6/6/4/1; ECO 38 SLVT swaps; slack from the flow extraction after the ECO, not sign-off"
top_guides_signoff,pimc_top,signoff,3.8,0.000,-4.4,0,20,16742.5,complete sign-off SIGNOFF OPEN (24 passed); ECO hold swaps 525 LVT to RVT; hold -4.4 ps FF on 5 RX station paths; 45 slew pins SS; lvs pass; 1 M6 spacing; DRC 20 M4.W.2 at the R90 SRAM pins (458 of 2288 windows)
branch_upright,pimc_branch,signoff,15.2,0.000,7.7,0,0,,delay SRAM R0 in the north-east corner with the kit's abstract; route clean at iteration 6 in 1:15; 171 SLVT swaps; sign-off failed structure and equiv and rtl (scan_out[3] net kept the port's name) and electrical (5 pins at FF up to 0.3212 ns); slack and hold from the flow's extraction after the ECO
top_margins_grt,pimc_top,grt,-29.9,-0.331,6.1,0,,,views of branch_pins with a 120 ps input slew limit; 6 um channels; north station hold guard of 45 ps; repair with 30% slew margin and 120 um wires (2285 buffers); 15424 hold buffers of which 12783 on scan inputs
top_eco_route_try,trial,route,,,,,,,"on a copy of top_guides: 5 delay cells and the M6 marker's clock net rerouted; incremental global route done; detailed route iteration 0 over the whole die stopped at 10% for memory, then ended by the kernel at 32.5 GB in a second attempt"
record_1_branch,pimc_branch,signoff,15.4,0.000,10.1,0,0,9287.5,run of record at 5d428c2 on a new machine; SIGNOFF PASS with 27 checks; route clean at iteration 6; IR 0.45%; 53.81%
record_1_top_first,pimc_top,grt,-87.7,-2.353,15.0,0,,,run of record at 5d428c2; the tree's single bounded setup pass left 67 spine multiplier endpoints (-67.8 ps after the tree); 2125 repair and 15314 hold buffers; detailed route stopped; second setup passes added in 46c67d0
record_1_top_second,pimc_top,grt,-8.1,-0.018,10.3,0,,,run of record at 46c67d0; two bounded setup passes after the tree (-25.0 ps) and one at global routing (-30.9 to -7.4 ps); 2156 repair and 15307 hold buffers
record_1_top_route,pimc_top,route,-31.7,-0.175,-24.5,,0,,run of record; detailed route from the second global route (46c67d0) clean after iteration 7 in 5:03:05 on 10 threads (peak 44.4 GB); slack from the ECO stage's extraction before its swaps; 52 setup swaps to SLVT
eco_droute_trial,trial,route,,,,,,,split ECO route on a copy of the partition final database at a 40% slew margin: 227 buffers and 15 resized cells; edit session wrote the guides; route session at 6.6 GB at the start of iteration 0 and 21.4 GB with 2514 markers at its 70%; stopped before the end of the session
record_1_top_final,pimc_top,final,-11.9,-0.012,1.3,0,0,17170,"run of record; ECO stage of swaps only (TOP_ECO_ROUTE = 0, commit 41b77d0): 52 cells to SLVT and 293 LVT to RVT, no routing change; top sign-off SIGNOFF OPEN with 27 checks passed (second complete run, after the rows were keyed to items in d9ff6b6); open: setup -11.9 ps on one tracker MAC endpoint, 46 pins over the slew limit at SS (26 TT, 4 FF), one pin over the capacitance limit; IR 1.63%; DRC 0 judged on 458 of 2288 windows"
