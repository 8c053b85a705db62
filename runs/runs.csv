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
