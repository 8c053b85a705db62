run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
slice_synth_3,dmu_slice,synth,,,,,,388318,ac4dac7+work tree,first slice RTL; 25087 cells of which 3925 registers
slice_place_4,dmu_slice,2_2_floorplan_macro,,,,,,,ac4dac7+work tree,failed: first RTL's lanes need more than the 2200 x 480 channels
slice_place_5,dmu_slice,3_5_place_dp,-1.217,-46.469,-0.249,,,469099,ac4dac7+work tree,156 rows (589.68 um): 55.8%; worst path the reset's recovery
slice_place_6,dmu_slice,3_5_place_dp,-0.495,-6.914,-0.250,,,,ac4dac7+work tree,164 rows with the bank pairs kept in one column; cycle 4 slack 1.79 ns
slice_place_7,dmu_slice,3_5_place_dp,-0.417,-7.872,-0.248,,,469853,ac4dac7+work tree,164 rows (619.92 um) with the pairs split: 51.8%; regions 53.3/50.8/50.9%
slice_cts_2,dmu_slice,4_1_cts,-0.93,-43.46,,,,,ac4dac7+work tree,first RTL through the later hooks; worst end again an output port
slice_place_8,dmu_slice,3_5_place_dp,-1.135,-34.934,-0.239,,,,daaa9f5+work tree,anchors subtracted in parallel; worst path a nand4_1 driving 89 fF into a lane register
slice_place_9,dmu_slice,3_5_place_dp,0.465,0.000,-0.237,,,,daaa9f5+work tree,timing-driven global placement; its buffer removal broke the scan-enable tree and buffered A_DOUT
slice_place_10,dmu_slice,3_5_place_dp,0.500,0.000,-0.232,,,485548,daaa9f5+work tree,stitching after global placement and A_DOUT nets kept from repair: 53.8%; regions 55.2/52.9/52.8%
top_place_1,dmu_top,3_5_place_dp,-0.828,-1.360,0.090,,,,94e3ff3+work tree,first top RTL; stock placement; worst path a slice reset from a register left at the centre
top_place_2,dmu_top,3_5_place_dp,0.000,0.000,0.088,29086 (66 over tracks),,297868,94e3ff3+work tree,registers at the slice pins; 30-row spine; overflow after the clock tree
top_spine_30,dmu_top,3_5_place_dp,-0.289,-3.848,,29002 (792 over tracks),,,94e3ff3+work tree,slice 619.92 um; 30-row spine; density 0.55; overflow without a clock tree
top_spine_34,dmu_top,3_5_place_dp,0.000,0.000,,8260 (50 over tracks),,,94e3ff3+work tree,34-row spine; density 0.75; overflow without a clock tree
top_place_3,dmu_top,3_5_place_dp,-0.775,-2.322,0.088,7543 (0 over tracks),,292078,daaa9f5+work tree,34-row spine; reset synchronizers at their pins; all 4 misses are the raw rst_n bound
top_place_4,dmu_top,3_5_place_dp,0.101,0.000,0.088,,,,fd26dbe,raw rst_n assertion bounded at two core periods; worst path inside the line timing
top_line_timing_1,dmu_top,3_5_place_dp,0.955,0.000,0.089,,,,fd26dbe+work tree,line walk a clock ahead; line timing +1.465 at density 0.75; early abstract
top_line_timing_2,dmu_top,3_5_place_dp,0.977,0.000,0.089,,,,fd26dbe+work tree,same at density 0.65; line timing +1.069
top_line_timing_3,dmu_top,3_5_place_dp,0.258,0.000,0.089,,,,fd26dbe+work tree,same at density 0.85; worst end the skew flag's wire
top_place_5,dmu_top,3_5_place_dp,0.313,0.000,0.088,,,,62d1f54+work tree,routed slice's views; worst end u_slice2/rst_n
top_clock_1,dmu_top,4_cts,0.840,0.000,0.100,,,,62d1f54+work tree,own trunk and eight taps; slices balanced with 16 delay cells; placement wires
top_grt_1,dmu_top,5_1_grt,0.750,0.000,,10049 (0 over tracks),,,62d1f54+work tree,1072 diodes at slice inputs and 224 beside cells that slices drive
top_route_1,dmu_top,6_final,-0.320,-0.550,0.061,,0,339590,62d1f54+work tree,sign-off timing with 1.12 x capacitance; 5 pins over their capacitance limit
top_route_2,dmu_top,6_final,0.137,0.000,0.052,10049 (0 over tracks),0,,62d1f54+work tree,flow scales capacitance as sign-off does; margins at global route; repair_design in the ECO
slice_cts_3,dmu_slice,4_1_cts,0.873,0.000,0.100,,,,fd26dbe+work tree,tree skew bound 200 ps: latency 1251-1451 ps against 776-1634 unbounded; each SRAM clocked 100-160 ps ahead of its capture registers
slice_route_1,dmu_slice,6_final,0.607,0.000,0.059,0 (34 edges over adjusted capacity),0,510226,fd26dbe+work tree,sign-off timing and layout; 310 scan-enable pins over the slew limit
slice_route_2,dmu_slice,6_final,0.680,0.000,0.046,0 (39 edges over adjusted capacity),0,512200,fd26dbe+work tree,test controls freed for repair after the tree; 16 slew misses at 1.12 x capacitance
slice_decks_1,dmu_slice,6_final,,,,,0,,fd26dbe+work tree,KLayout DRC and LVS of slice_route_2 clean; 18 minutes
slice_route_3,dmu_slice,6_final,0.292,0.000,0.081,,0,514900,fd26dbe+work tree,slew and load margins of 20%; 22 slew misses behind hold delay cells; 2 chain ports unbuffered
slice_route_4,dmu_slice,6_final,0.451,0.000,0.049,,0,516870,fd26dbe+work tree,flow slew limit 0.6 ns and chain port buffers; every timing and layout check passes
slice_full_1,dmu_slice,6_final,0.605,0.000,0.069,,0,517099,fd26dbe+work tree,routed ECO (8 slews; 86 nets rerouted); whole sign-off fails structure (2 unread inputs) mutants (24 of 30) record
slice_full_2,dmu_slice,6_final,0.560,0.000,0.056,0 (26 edges over adjusted capacity),0,517314,e3d3c6f+work tree,RTL of e3d3c6f; routed ECO (8 slews; 271 nets); SIGNOFF PASS in 22 minutes; IR 0.047%
top_clock_2,dmu_top,6_final,0.289,0.000,0.068,,,,62d1f54+work tree,slices balanced at their mean register; slice's views of 09:01; flow's own extraction scaled to the corners
top_signoff_2,dmu_top,6_final,0.241,0.000,0.048,,16384 in the kit's SRAMs,336085,4e82f13+work tree,whole sign-off (main DRC rules) 54 min: 27 pass; drc off-grid pins inside the kit's SRAMs; lvs and levels wait for a slice run on its present GDS; record
flat_timing_1,dmu_top,6_final,-0.014,-0.014,0.011,,,,fa9b7c8+work tree,flat with four slices on the layout of topbe_full2; requirement 6 met (least setup 0.812 and hold 0.042 ns); one top path 0.25 ns slower than sign-off timer
top_route_3,dmu_top,6_final,0.619,0.000,0.089,12067 (0 over tracks),0,,fa9b7c8+work tree,rail-to-TopMetal1 via stacks one cut wide on the tracks; the four edges short of tracks under the strap east of the centre are gone; flow's own extraction
flat_timing_2,dmu_top,6_final,0.335,0.000,0.038,,,,fa9b7c8+work tree,flat with four slices on the layout of topbe_full3; both modes meet at both corners; requirement 6 met
top_signoff_3,dmu_top,6_final,0.592,0.000,0.075,12067 (0 over tracks),16384 in the kit's SRAMs,330627,fa9b7c8+work tree,whole sign-off 53 min: SIGNOFF OPEN with 27 pass; open drc (tool) lvs levels record; IR 1.01% with one-cut rail stacks
slice_route_6,dmu_slice,6_final,0.700,0.000,0.093,0 (84 edges over adjusted capacity),0,518808,9211b8c,175 rows (52% outline of RTL freeze); routed 52.0% (regions 56.0/48.8/50.1%); routed ECO 70 nets; whole flow 1 min 49 s at 4 threads
slice_full_3,dmu_slice,6_final,0.545,0.000,0.064,,0,518808,9211b8c,whole sign-off SIGNOFF PASS in 20 minutes at 8 cores; IR 0.051%; mutants 26/30 and 17/20; --record
top_route_4,dmu_top,6_final,0.452,0.000,0.046,,0,,976cbe9,top on frozen RTL (10297 synth cells) and the 175-row slice: die 8871.36 x 812.70; flow's own extraction; rebuilt byte for byte after the tree-builder settings moved
top_timing_1,dmu_top,6_final,0.310,0.000,0.045,,,,9211b8c+work tree,signoff --only slack electrical clocks on top_route_4: pass; hold worst in shift at fast
top_signoff_4,dmu_top,6_final,0.310,0.000,0.045,,0,336312,2a9a151,whole sign-off SIGNOFF PASS in 10 minutes at 10 cores (30 pass; the signed-off slice a black box in drc and lvs); IR 0.885% with the slices' current; --record
flat_timing_3,dmu_top,6_final,0.225,0.000,0.038,,,,a3205e9,flat on topbe_full and slice_full; requirement 6 met (least 0.955 / 0.038 ns); register paths meet; output hold -0.006 ns against the flat mean (port reference inside a slice)
top_signoff_5,dmu_top,6_final,0.310,0.000,0.045,,0,336312,b98450b+work tree,whole top sign-off repeated on the same layout (started by a misplaced recipe) while the bench was being changed: SIGNOFF PASS 31; record 17 of 17
make_signoff_1,both,6_final,0.310,0.000,0.045,,0,,997d85d,make signoff from a clean clone in 31 min: both levels SIGNOFF PASS with record compared; DEFs identical to the working build; own checks pass
slice_full_4,dmu_slice,6_final,0.545,0.000,0.064,,0,518808,287a8a1,whole sign-off with the stronger bench: SIGNOFF PASS 29 (record compared); mutants 29/30 and 18/20
top_signoff_6,dmu_top,6_final,0.310,0.000,0.045,,0,336312,287a8a1,whole sign-off with the stronger bench: SIGNOFF PASS 31 (record compared); mutants 27/30 and 19/20
slice_full_5,dmu_slice,6_final,0.545,0.000,0.064,,0,518808,ed0ac54,whole sign-off of the GDS written without dates: SIGNOFF PASS 29 (record compared)
top_signoff_7,dmu_top,6_final,0.310,0.000,0.045,,0,336312,ed0ac54,whole sign-off of the GDS written without dates: SIGNOFF PASS 31 (record and levels)
make_signoff_2,both,6_final,0.310,0.000,0.045,,0,,6e21874,make signoff from a clean clone in 34 min: both levels SIGNOFF PASS with record compared; GDS DEF LEF and Liberty of both levels identical to the working build
slice_shape_159,dmu_slice,6_final,0.253,0.000,0.097,87,0,,082e044+outline settings,routed at 159 rows by 5045 sites (4.03:1); router's timer after the ECO
slice_shape_155,dmu_slice,6_final,0.520,0.000,0.084,212,0,,15366b3,routed at 155 rows by 5177 sites (4.24:1); router's timer after the ECO; chosen
slice_shape_151,dmu_slice,6_final,0.764,0.000,0.096,671,0,,15366b3+outline settings,routed at 151 rows by 5314 sites (4.47:1); congestion at the capture-band corners
top_strip_2,dmu_top,5_2_route,0.830,0.000,,11136,0,,082e044+outline settings,attempt 2: 4:1 slices under the 34-row spine; 13.0:1; setup after global-route repair
top_strip_3_20,dmu_top,5_1_grt,,,,31114,,,15366b3+spine 20,attempt 3 with a 20-row spine: global route stopped (GRT-0116)
top_strip_3_26,dmu_top,5_1_grt,1.000,0.000,,5531,,,15366b3+spine 26,attempt 3 with a 26-row spine (14.2:1)
top_strip_3,dmu_top,5_2_route,0.430,0.000,,16765,0,,15366b3,attempt 3: coefficient words over their slices and a 22-row spine (14.5:1); chosen
top_strip_3_151,dmu_top,5_2_route,-0.260,,,19973,0,,15366b3+151-row slice,attempt 3's spine over 151-row slices (15.2:1); global route 0.26 ns short
flat_timing_4,dmu_top,6_final,0.225,0.000,-0.006,,,,082e044+work tree,check now fails on every path class; on topbe_full and slice_full it fails on output hold -0.006 ns at fast in both modes (scan_out[16]); registers and inputs meet
top_timing_2,dmu_top,6_final,0.309,0.000,0.045,,,,082e044+work tree,signoff --only slack electrical after the ECO that asks 0.20 ns more hold of the 216 clk outputs: pass; 484 more cells; least output setup 2.462 ns
flat_timing_5,dmu_top,6_final,0.224,0.000,0.038,,,,082e044+work tree,flat on flat_top_timing and slice_full: no negative slack in any class; output hold 0.136 ns (scan_out[19] on pclk) and clk outputs 0.215 ns
top_signoff_8,dmu_top,6_final,0.309,0.000,0.045,,0,341570,082e044+work tree,whole sign-off with the ECO's output hold margin: SIGNOFF PASS 30 (record compared); lock not applicable in the work tree
top_strip_3_22v,dmu_top,5_1_grt,,,,25938,,,1bd06ea+views at corner capacitance,attempt 3 with 22 rows after the slice views took each corner's capacitance: global route stopped (GRT-0116)
top_strip_3_24v,dmu_top,5_1_grt,0.430,,,16032,,,1bd06ea+spine 24,attempt 3 with 24 rows: global route stopped (GRT-0116)
top_strip_3_26v,dmu_top,6_final,0.407,0.000,0.072,7342,0,,1bd06ea+spine 26,attempt 3 with 26 rows (14.2:1): global route passes; routed ECO in the router's timer; chosen
flat_timing_6,dmu_top,6_final,0.142,0.000,0.063,,,,69ca220,flat on the 26-row strip: inputs setup -0.159 ns at slow (rst_n bound into u_slice0's reset tree)
flat_timing_7,dmu_top,6_final,0.368,0.000,0.063,,,,35bc460 with TOP_ECO_RESET_MARGIN=0,flat after the ECO asks the reset's way into the slices for their insertion: inputs setup +0.040 ns
flat_timing_8,dmu_top,6_final,0.486,0.000,0.063,,,,35bc460,flat with 0.20 ns more on the reset bound: inputs +0.109 ns; no negative slack in any class; top signoff --only slack electrical +0.187 / +0.095
slice_full_6,dmu_slice,6_final,0.487,0.000,0.063,,0,520522,478b1fd,whole sign-off of the 155-row slice: SIGNOFF PASS 29 (lock compared; figures recorded); mutants 29/30 and 18/20
top_signoff_9,dmu_top,6_final,0.187,0.000,0.095,,0,354438,478b1fd,whole sign-off of the 14.2:1 strip: SIGNOFF PASS 30 (lock compared; figures recorded); IR 0.43%; mutants 28/30 and 19/20
flat_timing_9,dmu_top,6_final,0.109,0.000,0.063,,,,478b1fd,flat on top_signoff_9 and slice_full_6: PASS with no negative slack in any class; requirement 6 least +0.581 / +0.063
slice_release,dmu_slice,6_final,0.487,0.000,0.063,,0,520522,478b1fd,signoff --release on the signed-off layout: SIGNOFF PASS 30
top_release,dmu_top,6_final,0.187,0.000,0.095,,0,354438,478b1fd,signoff --release on the signed-off layout: SIGNOFF PASS 31
release_1,both,6_final,0.187,0.000,0.063,,0,,6f2f99d,release 1.0: make signoff from a clean clone in 27.5 min (both SIGNOFF PASS with lock and record compared; own checks pass; files identical to the working build) and make handoff
ci_1,both,3_place,,,,,,,6f2f99d,.ci/run in a clean clone with coverage at both levels: all checks passed in 7 min 43 s
slice_eco_1,dmu_slice,6_final,,,,,,,b4f257b+work tree,ECO'd slice: SIGNOFF FAIL in parasitics (848 nets) and power/ir: the copied gates' names lacked the escapes of their module path; stopped
slice_eco_2,dmu_slice,6_final,0.055,,,,,,58df393,ECO'd slice with setup repair aimed at 0.1 ns: electrical failed (two routed edges 0.773 ns against 0.75); stopped before drc
slice_eco_3,dmu_slice,6_final,0.281,0.000,0.059,,0,523826,30993d5,ECO'd slice (aim 0.3 ns; 20% edge margin): SIGNOFF PASS 31 with [frozen] and goals and faults; 893 cells added 552 removed
top_eco_1,dmu_top,6_final,0.134,0.000,0.091,,0,358222,30993d5,ECO'd top on slice_eco_3: SIGNOFF PASS 32 with [frozen] clock tree and goals; 381 added 16 removed
flat_eco_1,dmu_top,6_final,0.062,0.000,0.059,,,,30993d5,flat on top_eco_1 and slice_eco_3: PASS; inputs least (rst_n recovery into u_slice0 bank 3)
slice_eco_4,dmu_slice,6_final,0.288,0.000,0.059,,0,523761,a2fb535,ECO'd slice with release 1.0's nets held in the first edge repair: SIGNOFF PASS 31; 890 added 552 removed 0 moved 1697 nets
top_eco_2,dmu_top,6_final,0.151,0.000,0.091,,0,358222,a2fb535,ECO'd top on slice_eco_4: SIGNOFF PASS 32; 381 added 16 removed 0 moved 676 nets
flat_eco_2,dmu_top,6_final,0.063,0.000,0.059,,,,a2fb535,flat on top_eco_2 and slice_eco_4: PASS with no negative slack in any class; requirement 6 least +0.294 / +0.059
crosscheck_netlists,both,6_final,,,,,,,a2fb535,make eco-crosscheck-netlists: CROSSCHECK PASS in 50 s; 1.0 bench on 1.1 netlists: 165 black-emitter and 7 ID failures and no other; 1.1 bench on 1.0 netlists fails every run
release_1_1,both,6_final,0.151,0.000,0.059,,0,,9338eaa,release 1.1: make signoff from a clean clone in 33.7 min (1.0 rebuilt and the ECO byte for byte; both ECO'd levels SIGNOFF PASS 32 and 33 with lock and record compared; own checks pass) then make handoff and handoff-check
slice_eco_release,dmu_slice,6_final,0.288,0.000,0.059,,0,523761,9338eaa,signoff --release on the clean clone's ECO'd slice: SIGNOFF PASS 32
top_eco_release,dmu_top,6_final,0.151,0.000,0.091,,0,358222,9338eaa,signoff --release on the clean clone's ECO'd top: SIGNOFF PASS 33
ci_2,both,3_place,,,,,,,9338eaa,.ci/run in a clean clone with an empty HOME: all checks passed in 9 min 50 s with the ECO's patches bench and cross-check
top_eco_extra_drc,dmu_top,6_final,,,,,,,a2fb535,the kit's extra DRC rules on the ECO'd merged top: time-out at 170 min; parts 1 2 3 5 clean; parts 0 and 4 unfinished; main back-end deck 16384 metal1_pin_Offgrid all inside the SRAMs
slice_g1,dmu_slice,6_final,0.542,0.000,0.069,,0,,16eec8c+work tree,first gated slice with spares: SIGNOFF run stopped after 28 checks passing; 20.5 mW; spares' flops clocked
top_g1,dmu_top,6_final,,,,,,,86a4d4f,first gated top: port registers 1.15 ns from their mean (limit 0.30); gated registers up to 1.8 ns late behind gates hung on the taps' trees
top_g3,dmu_top,6_final,,,,13552,,,3b6e844,gate copies at each tap and the taps' trees built again: port registers within 0.18 ns
slice_full,dmu_slice,6_final,0.630,0.000,0.061,,0,490895,0fb501e,SIGNOFF PASS 29 with --record: 19.95 mW; gating checks +0.729 / +0.393 ns
top_g7,dmu_top,5_1_grt,,,,38802,,,8898a20+work tree,failed: top's own chain ports fixed in the floorplan; the placer pulled the spine towards them and global routing overflowed
topbe_full,dmu_top,6_final,0.367,0.000,0.063,9018,0,369499,85fd7ba,SIGNOFF PASS 30 with --record: 103.77 mW with four slices; chain ports at release 1.1's places after the stitch
flat_timing_20,both,6_final,0.310,0.000,0.061,,,,85fd7ba+work tree,flat run of slice_full and topbe_full: no negative slack; requirement 6 least +0.630 / +0.061 ns
release_2_0,both,6_final,0.367,0.000,0.063,,0,,ee67e94,make signoff in a clean clone: SIGNOFF PASS 30 and 31 with record compared; layouts byte for byte the working build's; handoff and its checks pass; --release PASS 30 and 31
ci_3,both,3_place,,,,,,,ee67e94,.ci/run in a clean clone with an empty environment: all checks passed in 14 min 16 s with the lockstep and gate-fault checks
top_extra_drc_20,dmu_top,6_final,,,,,,,ee67e94,the kit's extra DRC rules on the merged top with the signed-off slice as a black box: time-out at 210 min; main rules and parts 1 2 3 5 clean; parts 0 and 4 unfinished
rebuild_2_0,both,6_final,0.367,0.000,0.063,,0,,2aa016a,make signoff on a replaced machine with an empty build folder: SIGNOFF PASS 30 and 31 with record compared in 27 min 17 s; hand-off manifest byte for byte the release's; handoff-check PASS
ci_4,both,3_place,,,,,,,2aa016a,.ci/run in a clean clone on a replaced machine with an empty environment: all checks passed in 12 min 14 s
top_extra_drc_21,dmu_top,6_final,,,,,,,2aa016a,the kit's extra DRC rules on the rebuilt top (same GDS bytes) with the signed-off slice as a black box: time-out at 300 min; main rules and parts 1 2 3 5 clean; parts 0 and 4 unfinished after 4 h 41 min
eco21_route_1,dmu_top,7_1_spares,,,,,0,,170bb22+work tree,spares joined and touched nets routed with the router's defaults: 48 nets with new wires; 29 of them untouched neighbours moved; dont_touch on them changed nothing
eco21_route_2,dmu_top,7_1_spares,0.333,0.000,0.275,,0,,170bb22,every untouched net special during the route: 19 nets rerouted and no other; router's timer slow func
top_eco_layout1,dmu_top,6_final,,,,,0,,170bb22+work tree,layout groups of sign-off on the nearest-spare choice: electrical fails (slew 2.539 ns on a 670 um NOR-driven net; ready inverter at fanout 9); all else passes
top_eco_el3,dmu_top,6_final,0.231,0.000,0.063,,,,170bb22+work tree,ready taken ahead of its inverter; decode kept apart; spares by wire length: electrical passes; least setup on the new ID path
top_eco_el4,dmu_top,6_final,0.364,0.000,0.063,,,,db0cec6,release 2.0's nets and the ID path's new nets weighted five times with trades: ID spares beside the read multiplexer
top_eco,dmu_top,6_final,0.364,0.000,0.063,,0,369499,db0cec6,whole sign-off of the ECO'd top with --record: SIGNOFF PASS 32 checks; 0 cells added removed resized moved; 19 nets rerouted; 103.77 mW
flat_timing_21,both,6_final,0.307,0.000,0.061,,,,ecb896f,flat run of the ECO'd top (top_eco) with release 2.0's slices (slice_full): no negative slack; requirement 6 least +0.630 / +0.061 ns
release_2_1,both,6_final,0.364,0.000,0.063,,0,,5f30808,clean clone make signoff in 30 min 56 s: SIGNOFF PASS dmu_slice 30 and dmu_top_eco 33 with record compared; layouts byte for byte the working build's; make handoff and handoff-check PASS; handoff-check-bad fails on all five faults
ci_5,both,3_place,,,,,,,5f30808,.ci/run in a clean clone with an empty environment: all checks passed in 13 min 59 s; release 2.1's bench on its RTL included
top_extra_drc_22,dmu_top,6_final,,,,,,,5f30808,the kit's extra DRC rules on release 2.1's top with the slice as a black box: time-out at 250 min; main rules and parts 1 2 3 5 clean; parts 0 and 4 unfinished after 4 h 10 min
trial_160,both,4_cts,-0.280,,0.088,,,,2a219ed,release 2.1's RTL at 6.25 ns with the tree: slice meets (cycle 4 +0.29 ns bank 3; SRAM read +0.30 ns); top misses coef_valid into the loader -0.280 ns and the end release -0.023 ns (runs/trial_160.rst)
flat21_at625,both,6_final,-0.925,,0.061,,,,5f30808,release 2.1's routed netlists and sign-off parasitics timed flat at 6.25 ns: cycle 4 -0.42 ns (banks 1 and 3) and -0.03 ns (banks 0 and 2); coef_valid -0.925 ns; SRAM read +0.185 ns
slice_f160,dmu_slice,6_final,0.090,0.000,0.104,,0,506600,35d0f28,whole sign-off at 6.25 ns with --record: SIGNOFF PASS 29 checks; 23.53 mW; least setup anchors into a lane's recip_q
slice_full_30,dmu_slice,6_final,0.774,0.000,0.104,,0,506600,35d0f28,whole sign-off of the 3.0 slice at 7.30 ns with --record: SIGNOFF PASS 29 checks; 20.00 mW
top_f160,dmu_top,6_final,0.380,0.000,0.065,,0,414540,b647e6c,whole sign-off at 6.25 ns with --record: SIGNOFF PASS 30 checks; 127.25 mW with four slices; levels taken from slice_f160
topbe_full_30,dmu_top,6_final,1.430,0.000,0.065,,0,414540,b647e6c,whole sign-off of the 3.0 top at 7.30 ns with --record: SIGNOFF PASS 30 checks; 108.35 mW; levels taken from slice_full
flat_timing_30,both,6_final,0.049,0.000,0.065,,,,b647e6c,flat runs at 6.25 and 7.30 ns from the 160 MHz sign-off runs: no negative slack; read pipeline least +0.299 ns (SRAM read cycle) at 6.25 ns
power_240hz,both,6_final,,,,,,,b647e6c,own power runs with a line every 271 clocks: slice 30.69 mW; top's own cells 36.33 mW; top with four slices 159.07 mW
handoff_check_30,both,6_final,,,,,,,06eaaaa,hand-off views at both grades with sg13g2_buf_2 and sg13g2_buf_1: at most 0.0032 ns optimistic but presetn's shift recovery 0.051 ns (listed)
release_3_0,both,6_final,0.090,0.000,0.065,,0,,dd3a107,clean clone make signoff in 34 min 7 s: SIGNOFF PASS dmu_slice_f160 30 dmu_slice 30 dmu_top_f160 31 dmu_top 31 with record compared; layouts byte for byte the working build's; make handoff 52 files; handoff-check PASS (presetn listed); handoff-check-bad fails on all five faults; lef-check PASS; signoff --release PASS on all four
ci_6,both,3_place,,,,,,,3ad0d54,.ci/run in a clean clone with an empty environment: all checks passed in 15 min 18 s
xcheck_net_30,both,6_final,,,,,,,801e9b6,release 2.1's routed netlists (ECO'd top with 2.0's slices) and release 3.0's on the locked bench's workload run: both pass; 8640 of 8640 code lines equal clock by clock
reset_order_30,dmu_top,6_final,,,,,,,3789937,raw rst_n against the synchronized release at the 3 section reset gates of the routed top at 6.25 ns: least margin 6.53 ns slow and 6.36 ns fast; fails at a 1.0 ns clock (-1.27 ns)
ci_7,both,3_place,,,,,,,c6bc6f7,.ci/run in a clean clone with an empty environment: all checks passed in 13 min 9 s
top_extra_drc_30,dmu_top,6_final,,,,,,,c71bf2d,kit's extra DRC rules on 3.0's top (slices black boxes) with a 420-min time-out started 2 h 33 min into a session: main rules and extra parts 1 2 3 5 clean; parts 0 and 4 still running after about 1 h 45 min when the machine was shut down; no verdict
slice_decks_30,dmu_slice,6_final,,,,,0,,0bb4ec4,drc and lvs alone on the rebuilt slice GDS (byte for byte 3.0's) so that the top's extra DRC takes it as a black box: both passed
rebuild_30,both,6_final,0.090,0.000,0.065,,0,,0bb4ec4,make signoff from an empty build on a replaced machine in 31 min 27 s: SIGNOFF PASS on all four with record compared; own checks pass; make handoff 52 files all with release 3.0's SHA-256
ci_8,both,3_place,,,,,,,0bb4ec4,.ci/run in a clean clone with an empty environment on the replaced machine: all checks passed in 15 min 22 s
handoff_check_30b,both,6_final,,,,,,,0bb4ec4,hand-off check on the replaced machine's rebuilt drop: PASS with the same figures (presetn shift recovery 0.051 ns listed; others within 0.0032 ns)
top_extra_drc_30b,dmu_top,6_final,,,,,,,0bb4ec4,kit's extra DRC rules on the rebuilt 3.0 top (byte for byte the release's; slices black boxes) started 25 min into a session with a 420-min time-out: main rules and extra parts 1 2 3 5 clean within 35 min; parts 0 and 4 still running after 5 h 3 min when the session's work was handed in; no verdict
layout_31a,both,6_final,-0.012,,0.062,,0,,69bf67c,the mended RTL through release 3.0's flow: slice +0.054 ns at 6.25 ns; top -0.012 ns (frame_start_2 to slice_avail[10] through a 310 fF wire into the band under u_slice2); flat -0.013 ns
layout_31b,dmu_top,6_final,0.018,,0.058,,0,,4093e31,the top's ECO run twice: 571 nets routed again in the second pass; sign-off +0.018 ns on the same path; flat -0.010 ns inside slice 1 (g_lane[2].u_render.second_product_q[17]); 70 spine cells in the band
layout_31c,dmu_top,6_final,0.033,,0.062,,0,,02edeca,band under the slices blocked for global placement: no spine cell there; top +0.033 ns (coef_load head to input_data[233]); flat still -0.010 ns inside slice 1
layout_31d,both,6_final,0.142,0.000,0.067,,0,,feab75c,slice ECO timed with each corner's capacitance and setup repaired to 0.10 ns (+0.041 to +0.119 ns in the ECO): slice +0.142 ns and top +0.260 ns at 6.25 ns at sign-off; the release layout
ci_9,both,3_place,,,,,,,4569e2d,.ci/run in a clean clone with an empty environment: all checks passed in 15 min 7 s
release_31a,both,6_final,0.142,0.000,0.067,,0,,4569e2d,make signoff in a clean clone: slices SIGNOFF PASS at both grades; tops failed the record only (figures of layout_31c recorded); figures then recorded from this run
flat_timing_31,both,6_final,0.103,0.000,0.066,,,,4569e2d,flat run of layout_31d at both grades: no negative slack in any class; 6.25 ns least setup +0.103 ns (registers) and hold +0.066 ns (inputs in shift mode); read pipeline +0.427 ns; 7.30 ns +1.153 ns
power_240hz_31,both,6_final,,,,,,,4569e2d,make power-240hz on layout_31d: slice 31.18 mW; top's own cells 37.18 mW; top with four slices 161.88 mW
held_skew_31,dmu_top,6_final,,,,,,,4569e2d,clock arrivals at the slow corner on the routed top: held fields 0.342 to 0.349 ns and request 0.345 ns; request synchronizer's first stage 3.184 ns and the clk registers that read the held fields 3.124 to 3.276 ns; skews 0.004 + 0.092 ns against the 0.5 ns of the bound
release_31,both,6_final,0.142,0.000,0.067,,0,,fecc58f,make signoff in a clean clone in 24 min 16 s: SIGNOFF PASS on all four (30 30 31 31 checks) with lock levels and record compared; every own check passes; layouts byte for byte the working build's
handoff_check_31,both,6_final,,,,,,,fecc58f,make handoff (52 files all changed from 3.0's) and make handoff-check PASS at both grades: presetn shift recovery 0.053 ns listed; every other port within 0.0027 ns optimistic; handoff-check-bad caught all five faults; lef-check PASS
release_bars_31,both,6_final,,,,,,,fecc58f,signoff run --release on all four configurations in the release clone: PASS (30 30 31 31 checks) nothing open
prove_mutants_31,both,rtl,,,,,,,7da7c8f,make prove-mutants: 7 of 8 as listed; top16_context (top 16 in slice 1's surroundings) ended without a verdict in 31 s; make mutant-replay caught slice 16 27 29 in 67 s
ci_10,both,3_place,,,,,,,b6f1992,.ci/run in a clean clone with an empty environment: all checks passed in 12 min 38 s
bench_halo_32,dmu_top,rtl,,,,,,,6977826,halo_skew (480 trials in frames of 65 lines and 8 frame trials) on release 3.1's RTL: fails (40 errors; group 0 of B in slices 1 to 3); on 50074fb's RTL: passes at 7.30 ns (440565 clocks) and 6.25 ns (440503 clocks) with the whole list; probes: frame flags off 8 errors; left halo without its number 40 errors; late right halo off watchdog; right halo without its number passes
layout_32a,dmu_top,6_final,0.270,0.000,0.089,,0,431034,cc93d2d,the mended top through release 3.1's flow on release 3.1's slice views: 10867 cells after synthesis; router's timer +0.265 ns setup +0.107 ns hold (func) at 6.25 ns; sign-off +0.270 ns and +1.320 ns at 7.30 ns; the release layout
ci_11,both,3_place,,,,,,,cc93d2d,.ci/run in a clean clone with an empty environment: all checks passed in 15 min 27 s
flat_timing_32,both,6_final,0.103,0.000,0.080,,,,cc93d2d,flat run of layout_32a at both grades: no negative slack in any class; 6.25 ns least setup +0.103 ns and hold +0.080 ns (registers); read pipeline +0.427 ns setup +0.102 ns hold; 7.30 ns +1.153 ns
power_240hz_32,both,6_final,,,,,,,cc93d2d,make power-240hz on layout_32a: slice 31.18 mW; top's own cells 39.39 mW; top with four slices 164.09 mW
prove_mutants_32,both,rtl,,,,,,,bcaea6a,make prove-mutants: 7 of 8 as listed; top16_context (top 16 in slice 1's surroundings) ended without a verdict in 35 s; make mutant-replay caught slice 16 27 29 (top runs of 300000 clocks; slice 29 missed at 100000) and missed slice 26 (listed)
release_32,both,6_final,0.142,0.000,0.080,,0,,cc93d2d,make signoff in a clean clone in 32 min 21 s: SIGNOFF PASS on all four (30 30 31 31 checks) with lock levels and record compared; every own check passes; layouts byte for byte the working build's; top setup +0.270 ns hold +0.089 ns at 6.25 ns
handoff_check_32,both,6_final,,,,,,,cc93d2d,make handoff (52 files; 28 changed from 3.1's; the slice's 24 with 3.1's SHA-256) and make handoff-check PASS at both grades: presetn shift recovery 0.053 ns listed; every other port within 0.0027 ns optimistic; handoff-check-bad caught all five faults; lef-check PASS
held_skew_32,dmu_top,6_final,,,,,,,eb1825d,make top-held-skew on the release top at the slow corner: held fields 0.372 to 0.381 ns and request 0.373 ns; first stage 3.381 ns and the clk registers that read the fields 3.265 to 3.442 ns; spreads 0.009 + 0.176 = 0.185 ns against the 0.5 ns of the bound
release_bars_32,both,6_final,,,,,,,cc93d2d,signoff run --release on all four configurations in the release clone: PASS (30 30 31 31 checks) nothing open
ci_12,both,3_place,,,,,,,153e582,.ci/run in a clean clone with an empty environment: all checks passed in 15 min 56 s
base_build_33,both,6_final,,,,,,,c9145ca,make slice-views and make top-final on the replaced machine at THREADS=4 in 9 min 30 s: top GDS with release 3.2's SHA-256 (4295aea1...)
kit_tm2_33,dmu_top,6_final,,,,,0,,c9145ca,the kit's DRC deck with table topmetal2 and its recommended rules on release 3.2's merged top: no marker in deep mode (1 min 47 s) nor in flat mode (19 min 44 s); its shielded TM2.bR misses wide straps 2.0 um apart
own_tm2_33,dmu_top,6_final,,,,,19,,a101cb5,signoff/rules/wide_metal.drc on release 3.2's merged top (tests/wide_metal_rule.py): 19 TM2.bR markers at x 5004.96 um y 11.34 + 37.8 k um; make rules-check 6 of 6 cases; on a copy with the kit's shielded separation 2 of 6 fail
slice_signoff_33,dmu_slice,6_final,0.142,0.000,0.080,,0,,69e1dea,whole sign-off of the slice (release 3.2's layout) at both grades with the new sources and the own rule: SIGNOFF PASS both (30 checks); IR 0.074% (160) 0.063% (137); own/wide_metal passes
layout_33a,dmu_top,6_final,0.019,0.000,0.110,,0,,69e1dea,TopMetal2 pairs 5.0 um apart: new placement (18203 of 20982 cells elsewhere; the grid's TopMetal2 and TopVia2 alone change global placement from its third stage); router's timer +0.019 ns (rst_n to section 3 line_start_2 recovery); no TM2.bR marker; sources checks pass
top_signoff_33a,dmu_top,6_final,-0.115,,0.062,,0,,69e1dea,whole sign-off of layout_33a: dmu_top_f160 FAIL slack (recovery rst_n to g_section[3].line_start_2 -0.115 ns; 2 endpoints) and record; dmu_top FAIL record only (+1.102 ns); drc with own/wide_metal and every other check pass
eco_effort_33,dmu_top,6_final,0.019,,,,,,69e1dea+work tree,set_opt_config -effort high before the ECO's setup repair: logs and result unchanged; not kept
eco_copy_33b,dmu_top,6_final,-0.616,-0.616,0.351,,0,,69e1dea+work tree,reset gate copied at the two registers' centre in both ECO passes: recovery met (+0.16 ns) but the copy crowded the line timing's cells and a register path read -0.616 ns; not kept
eco_copy_33c,dmu_top,6_final,-0.374,-6.062,0.323,,0,,69e1dea+work tree,copy in the emptiest square near the registers; the second pass copied again for two more registers and took out 15 buffers of the return leg: recovery -0.374 ns; not kept
eco_copy_33d,dmu_top,6_final,0.185,0.000,0.110,,0,,a3a4036,copy made by the first pass before its repairs only: router's timer +0.185 ns; signoff --only slack +0.097 ns at 6.25 ns and +1.147 ns at 7.30 ns; hold +0.062 ns
release_33a,both,6_final,,,,,0,,a3a4036,make signoff in a clean clone (87 min 13 s beside CI): slice SIGNOFF PASS both grades (30 checks); top FAIL electrical only: 0.930 ns edge at u_slice3/test_mode (limit 0.75) at the slow corner of both grades; the copy loaded test_mode's net into slice 3
eco_copy_33e,dmu_top,6_final,0.183,0.000,0.111,,0,,95a086c,"each input of the copy from the nearest net of its buffer tree: router +0.183 ns; signoff --only slack,electrical PASS both grades (+0.109 / +1.161 ns); top GDS byte for byte the release clone's"
release_33,both,6_final,0.109,0.000,0.062,,0,,95a086c,release clone: make top-final and make top-signoff (26 min 36 s): SIGNOFF PASS dmu_top_f160 and dmu_top (31 checks) with lock levels and record compared; top VSS drop 1.18% (160) 1.00% (137); own checks of make signoff all pass
flat_timing_33,both,6_final,0.041,0.000,0.062,,,,95a086c,flat run of the release layouts at both grades: no negative slack; 6.25 ns least setup +0.041 ns (inputs rst_n) +0.103 ns (registers); hold +0.062 ns (inputs shift) +0.080 ns (registers); read pipeline +0.427 / +0.102 ns; 7.30 ns +1.153 ns
ci_33,both,3_place,,,,,,,50ecff7,.ci/run in a clean clone with an empty environment: all checks passed in 36 min 18 s (beside the release build); a run on a3a4036 had failed make rules-check (KLayout took a relative report path from the input's folder)
handoff_check_33,both,6_final,,,,,,,95a086c,release clone: make handoff (52 files; 28 changed from 3.2's; the slice's 24 with 3.2's SHA-256); make handoff-check FAIL on presetn shift recovery at the slow corner: 0.0659 / 0.0653 ns optimistic against its listed 0.060 ns (3.2: 0.053); every other port within 0.0029 ns; handoff-check-bad caught all five faults; lef-check PASS
slew_compare_33,dmu_top,6_final,,,,,,,8bceca5,"release 3.3's hand-off netlists and parasitics, slow corner: every cell output's edge read by the open timer and by the router's timer; top: 9 switching pins differ by more than 5 ps in shift and 7 in func, all at the five reset gates (test_mode on A1, held edges 0.108 to 1.153 ns) and the cells they drive (_07178_/Y falling 0.281 against 0.133 ns; presetn path 0.065 ns apart); slice: none in shift, one in func (0.010 ns)"
held_34a,dmu_top,6_final,0.003,0.000,0.110,,,,8bceca5+work tree,held-input buffers inside the ECO's first pass: first pass buffered four inputs and the second the copy's; both passes routed other wires; router's timer +0.003 ns (release 3.3 +0.183); not kept
held_34b,dmu_top,6_final,0.183,0.000,0.111,,0,,041a1b2,"held-input stage of its own on the second ECO pass's result: five sg13g2_buf_2 at the reset gates' test_mode inputs, 12 nets routed again, one delay cell shifted 0.48 um; router's timing release 3.3's to the ps; make top-signoff SIGNOFF PASS dmu_top_f160 (+0.111 ns) and dmu_top (+1.161 ns), hold +0.062 ns"
handoff_check_34w,both,6_final,,,,,,,0a9c5e8,"working build: make handoff (16 of 52 files changed from 3.3's drop); make handoff-check PASS with no port listed: presetn shift 0.0046 ns optimistic (slow; 0.0030 typ, 0.0021 fast), every other port as in 3.3; on a copy of 3.3's drop the check fails on presetn at 0.066 ns; handoff-check-bad caught all five faults"
release_34,both,6_final,0.111,0.000,0.062,,0,,0a9c5e8,"release clone: make signoff THREADS=4 SIGNOFF_CORES=4 (92 min 34 s): SIGNOFF PASS dmu_slice_f160 and dmu_slice (30 checks), dmu_top_f160 and dmu_top (31 checks), lock levels and record compared; top GDS DEF and netlist byte for byte the working build's; own checks of make signoff all pass"
flat_timing_34,both,6_final,0.039,0.000,0.062,,,,0a9c5e8,flat run of the release layouts at both grades: no negative slack; 6.25 ns least setup +0.039 ns (inputs rst_n) +0.103 ns (registers); hold +0.062 ns (inputs shift) +0.080 ns (registers); read pipeline +0.427 / +0.102 ns; 7.30 ns +1.153 ns
handoff_check_34,both,6_final,,,,,,,0a9c5e8,"release clone: make handoff (52 files, manifest the working build's; 16 changed from 3.3's drop); make handoff-check PASS in 35 min 53 s, no port listed, presetn shift 0.0046 ns optimistic; summary table the working build's byte for byte; lef-check PASS"
release_bars_34,both,6_final,,,,,,,0a9c5e8,"release clone: signoff run --release PASS on dmu_slice_f160 and dmu_slice (30 checks) and dmu_top_f160 and dmu_top (31 checks), nothing open; the kit's extra rules not run (over 10,000 cells)"
ci_34,both,3_place,,,,,,,32bc3c6,.ci/run in a clean clone with an empty environment: all checks passed in 39 min 28 s (beside the release build)
ci_34b,both,3_place,,,,,,,4606497,.ci/run in a clean clone with an empty environment on the commit with release 3.4's records: all checks passed in 36 min 45 s
