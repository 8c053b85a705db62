name,figure,value
dmu_slice,bench_code_clocks,135
dmu_slice,bench_coef_clocks,270
dmu_slice,cell_area_um2,517314
dmu_slice,core_area_um2,1.34386e+06
dmu_slice,die_area_um2,1.36402e+06
dmu_slice,excepted_endpoints,0
dmu_slice,exceptions,4
dmu_slice,hold_slack_ns,0.056064
dmu_slice,period_ns,7.3
dmu_slice,power_mw,36.175
dmu_slice,setup_slack_ns,0.560049
dmu_slice,synth_cells,25240
dmu_slice,timed_endpoints,19268
dmu_slice,wire_length_um,2.09818e+06
