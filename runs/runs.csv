run,level,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC count,area (um2),cells,commit
kolda_slice_route_pins_1,kolda_slice,detailed route stopped (DRT-0255 on 22 nets),-1.8 (global route),-1.8 (global route),,0,,,,f024a8b
kolda_slice_route_pins_2,kolda_slice,detailed route stopped (DRT-0255 on 22 nets),+4.2 (global route),0 (global route),,0,,,,f024a8b with the M5 straps moved out of the gap (dropped)
kolda_lsu_route,kolda_lsu,global route stopped (overflow 43871 after 5 extra iterations),-47.5 (after the tree),-80.0 (after the tree),-117.0 (after the tree),43871,,,75589,678a529
kolda_slice_placed,kolda_slice,placement,+168.0,0,+10.5 (ideal clocks),,,2440,18771,dc746f8
kolda_lsu_placed_first,kolda_lsu,placement,-397.7,-157000,,,,8857,62016,ac6ba40
kolda_lsu_placed,kolda_lsu,placement,+52.9,0,+15.0 (ideal clocks),,,8961,63150,adf7de6 (RTL) and 78fb8a6 (flow)
kolda_slice_route_straps,kolda_slice,detailed route stopped after 17 passes (44 M6 markers at the pin edge),+0.3 (global route),0 (global route),,0,44,,,bfdeb3c
kolda_slice_route_trimmed,kolda_slice,detailed route stopped in pass 5 of 12 (36 markers after pass 4),+0.3 (global route),0 (global route),,0,36,,,8d014ae
kolda_lsu_grt_wide,kolda_lsu,global route of the placed top (probe),,,,3888,,,,a565357 without the lane-group macro move
kolda_lsu_grt_group_high,kolda_lsu,global route of the placed top (probe),,,,300,,,,a565357 without the soft blockages
kolda_slice_routed,kolda_slice,GDS and whole sign-off run (FAIL: structure; electrical; slack),-13.2 (func; slow),-13.2,+3.3 (func; fast),0,0,2910 (cells; no fill),22818,d95c8ba
kolda_slice_signoff_pass,kolda_slice,GDS and whole sign-off run (SIGNOFF PASS),+12.6 (func; slow),0,+0.5 (fast),0,0,2786 (cells; no fill),21686 logic cells,519385d
kolda_lsu_tree_slices_off,kolda_lsu,clock tree and its repair (second structure),+0.2 (after the tree; flow),,-106.7 (after the tree),,,,63150 placed + 13434 hold buffers,519385d
kolda_lsu_global_route,kolda_lsu,global route after the tree (10 extra passes; clock rules off),,,,671,,,,7ce090d
kolda_lsu_tree_signed_off_slice,kolda_lsu,clock tree stopped (RSZ-0060 after 13484 hold buffers) on the signed-off slice's views,,,-129.1 (after the tree),,,,63150 placed + 13484 hold buffers,2d0821a
kolda_lsu_tree_delay_cells,kolda_lsu,clock tree with delay cells in hold repair and the scan-input pass,+0.5 (after the tree; flow),0,-28.5 (after the tree),,,,71808 legalized (6434 repair + 979 scan-input cells included),bd088f1
kolda_lsu_global_route_2,kolda_lsu,global route after that tree (10 extra passes),,,,451,,,76870 nets,ffe9aa4
kolda_lsu_routed,kolda_lsu,GDS after two detailed-routing passes (7277 violations); whole sign-off runs killed for memory,-198.6 (func; slow; sign-off),-52010 (func; slow),-57.6 (func; fast; sign-off),451,7277 (router),,71808 logic cells,3439d7d
kolda_lsu_grt_pin_room,kolda_lsu,global route (probe; 10 um soft blockage at the lane-group macro),+0.2 (after the tree; flow),,-2.9 (after the tree; flow),616,,,,fd64dea with the probe's floorplan
kolda_lsu_grt_layer_adjust,kolda_lsu,global route (probe; same with M2 0.5 and M3 0.4),+0.2 (after the tree; flow),,-2.9 (after the tree; flow),7518,,,,fd64dea with the probe's floorplan and global-route hook
kolda_slice_growth_first,kolda_slice,GDS and whole sign-off run at growth 1.20 (FAIL: electrical; slack),-0.9 (func; slow),-0.9,+7.1 (fast),0,0,2811 (cells; no fill),22033 logic cells,fd64dea
kolda_slice_growth_signoff,kolda_slice,GDS with the SLVT swap and whole sign-off run (SIGNOFF PASS),+6.9 (func; slow),0,+7.1 (fast),0,0,2811 (cells; no fill),22033 logic cells,19def49
kolda_lsu_routed_2,kolda_lsu,GDS after three detailed-routing passes (7387 violations); sign-off in four parts (drc 719 markers; lvs 326 shorts),-196.0 (func; slow; sign-off),-60783 (func; slow; flat),-383.1 (slow; sign-off),466,7387 (router),,72006 logic cells,19def49
kolda_lsu_routed_3,kolda_lsu,GDS with no routing violation (23 router passes); whole sign-off run (FAIL: slack; clocks; electrical; four stale pending rows; levels on the re-merged slice GDS),-154.4 (func; slow; sign-off),-29586 (func; slow; flat),-66.8 (fast; sign-off),0,0 (router; drc 0 markers),,71474 logic cells,9b75462
kolda_lsu_eco,kolda_lsu,ECO edits on the third routed top (2279 cells added; 117 resized; 103 SLVT swaps; 8213 nets to route); detailed routing stopped at the 16 GB limit set for the trial in its first pass,+0.1 (func; slow; estimated before routing),0 (func; slow; estimated before routing),+10.0 (fast; estimated before routing),,,,71474 logic cells + 2279 added,9b75462 (base top); ECO scripts of 5fbc4e6
kolda_lsu_clock_trunk,kolda_lsu,tree step and global route of the new clock structure (trial work folder; 8 threads),-5.8 (func; slow; global route; flow's SDC with OCV),-12.4 (func; slow; global route),+0.0 (func; fast; global route),7 (first routing; repair reroutes with it allowed),,,2985 hold cells; 940 pad buffers,ecf431d
kolda_lsu_routed_4,kolda_lsu,GDS after 64 router passes (4 violations: M6 shorts at the right slices' pin edge); timing in OpenSTA on the flow's extraction (sign-off not run),-86.6 (func; slow; OpenSTA),-11428 (func; slow),-32.2 (func; fast; OpenSTA),7 (first global routing),4 (router),,63696 logic cells,ecf431d
kolda_lsu_eco_4,kolda_lsu,ECO rounds 1 to 3 to GDS with no router violation (round 1 setup -22.3 ps and hold -7.2 ps; round 2 setup -9.6 ps under a whole sign-off run ending SIGNOFF OPEN); whole sign-off run on round 3: SIGNOFF PASS,+6.1 (func; slow; sign-off),0 (func; slow; sign-off),+12.1 (func; fast; sign-off),,0 (router),10726 (cells; no fill),74441 placed cells (13428 hold and scan delay cells),ecf431d flow and the ECO of commit 90bea1c
kolda_lsu_eco_5,kolda_lsu,ECO rounds eco_a (1656 cells added; 4151 nets routed in one session) and eco_b (30 cells added; 74 nets) to GDS with no router violation; eco_timing on eco_b,+18.3 (func; slow; eco_timing),0 (func; slow),+5.1 (func; fast; eco_timing),,0 (router),,65382 logic cells (63696 before the ECO),ecf431d flow and the ECO of commit 7421164
release_1_0,kolda_lsu,make release from a fresh clone to GDS with the ECO; sign-off SIGNOFF PASS on both levels after the record was renewed (release runs SIGNOFF PASS),+18.3 (func; slow; sign-off),0 (func; slow; sign-off),+5.1 (fast; sign-off),,0 (router),9800.9 (cells; no fill),65382 logic cells,7421164
kolda_lsu_balance,kolda_lsu,rebuilt top with the clock balance at global route and in the ECO (KOLDA_BALANCE on): ECO rounds eco_a (319 clock pads; four router sessions) and eco_b to GDS with no router violation; clock bars met routed (spread 27.0 ps slow); sign-off stopped after slack and electrical failed,-2.6 (func; slow; sign-off),-6.4 (func; slow; sign-off),+8.2 (func; fast; eco_timing),7 gcells at global route,0 (router),,,a0b68ee (balance switched off afterwards)
kolda_lsu_balance_c,kolda_lsu,"ECO round eco_c on eco_b of run kolda_lsu_balance (balance on): 1 slew net split, 269 slice-input delay cells, 587 nets routed in one router session with no violation; sign-off on both levels, flat timing 0 failures of 164 with the 25 ps slice output hold",+8.0 (func; slow; sign-off),0 (func; slow; sign-off),+8.2 (fast; sign-off),,0 (router),9834.8 (cells; no fill),65805 logic cells,c56ab0f
clean_build_1,both,"make signoff from a fresh clone with an empty build: both levels to GDS with the three ECO rounds, SIGNOFF PASS on kolda_slice and kolda_lsu, flat timing 0 failures, own checks and hand-off views pass",+8.0 (func; slow; sign-off),0 (func; slow; sign-off),+8.2 (fast; sign-off),,0 (router),9834.8 (cells; no fill),65805 logic cells,59c63f6
kolda_slice_output_hold,kolda_slice,"slice from synthesis with the 25 ps output hold in its flow, views by flow/handoff/views.tcl: first build failed sign-off electrical (9 slew pins, 334.5 ps against 320); second build (grt repair slew margin 30%) SIGNOFF PASS 29",+7.0 (func; slow; sign-off),0 (func; slow; sign-off),+3.3 (fast; sign-off),0,0 (sign-off drc),2819.6 (cells),22048 logic cells,7b0beb9
kolda_lsu_settle_1,kolda_lsu,"tree step with 260 lock-up latches on branch hops, global route with the balance at both corners and a second pass (spread 21.2 / 15.2 ps); detailed route stopped at the session's end; review found 56 gate enables failing after the second pass (R17)",-25.4 (func; slow; global route; review),,-12.0 (func; fast; global route; review),8 (global route total),,,,7b0beb9
clean_build_2,both,"make signoff from an empty build (stages 1 to 7 of a443e2c, unchanged since): eco_b repeated the reported -7.1 ps setup and 60.06 ps TT clock slew; closing step eco_swap (14 SLVT twins, 1 routed repeater): SIGNOFF PASS on kolda_slice and kolda_lsu; flat timing 2 failures (u_slice1_output_min 29.4 ps against 25)",+4.9 (func; slow; sign-off),0 (func; slow; sign-off),+3.5 (fast; sign-off),,0 (router),9830.6 (cells; no fill),,54bf07a
clean_build_3,both,"make signoff in a fresh clone of 9a531d7 (stages 1 to 7 of both levels reused from clean_build_2, inputs unchanged): closing step with 91 slice output delay cells; SIGNOFF PASS on kolda_slice and kolda_lsu; own checks, flat timing (164 of 164; u_slice1_output_min 15.4 ps against 25) and hand-off check pass; exit 0",+6.9 (func; slow; sign-off),0 (func; slow; sign-off),+3.4 (fast; sign-off),,0 (router),9839.9 (cells; no fill),65599 logic cells,9a531d7
