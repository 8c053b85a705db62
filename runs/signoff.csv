name,figure,value
dmu_slice,bench_code_clocks,135
dmu_slice,bench_coef_clocks,270
dmu_slice,cell_area_um2,510403
dmu_slice,core_area_um2,1.43382e+06
dmu_slice,die_area_um2,1.45594e+06
dmu_slice,excepted_endpoints,0
dmu_slice,exceptions,4
dmu_slice,hold_slack_ns,0.080354
dmu_slice,period_ns,7.3
dmu_slice,power_mw,20.3993
dmu_slice,setup_slack_ns,1.01259
dmu_slice,synth_cells,21546
dmu_slice,timed_endpoints,19372
dmu_slice,wire_length_um,2.29528e+06
dmu_slice_eco,bench_code_clocks,135
dmu_slice_eco,bench_coef_clocks,270
dmu_slice_eco,cell_area_um2,523761
dmu_slice_eco,core_area_um2,1.43382e+06
dmu_slice_eco,die_area_um2,1.45594e+06
dmu_slice_eco,excepted_endpoints,0
dmu_slice_eco,exceptions,4
dmu_slice_eco,hold_slack_ns,0.059346
dmu_slice_eco,period_ns,7.3
dmu_slice_eco,power_mw,35.8316
dmu_slice_eco,setup_slack_ns,0.2877
dmu_slice_eco,synth_cells,25286
dmu_slice_eco,timed_endpoints,19268
dmu_slice_eco,wire_length_um,2.34774e+06
dmu_slice_f160,bench_code_clocks,135
dmu_slice_f160,bench_coef_clocks,270
dmu_slice_f160,cell_area_um2,510403
dmu_slice_f160,core_area_um2,1.43382e+06
dmu_slice_f160,die_area_um2,1.45594e+06
dmu_slice_f160,excepted_endpoints,0
dmu_slice_f160,exceptions,4
dmu_slice_f160,hold_slack_ns,0.080354
dmu_slice_f160,period_ns,6.25
dmu_slice_f160,power_mw,23.9931
dmu_slice_f160,setup_slack_ns,0.142292
dmu_slice_f160,synth_cells,21546
dmu_slice_f160,timed_endpoints,19372
dmu_slice_f160,wire_length_um,2.29528e+06
dmu_top,bench_code_clocks,135
dmu_top,bench_coef_clocks,270
dmu_top,cell_area_um2,431034
dmu_top,core_area_um2,6.99322e+06
dmu_top,die_area_um2,7.07561e+06
dmu_top,excepted_endpoints,6126
dmu_top,exceptions,18
dmu_top,hold_slack_ns,0.061611
dmu_top,max_delays_ns,66
dmu_top,period_ns,7.3
dmu_top,power_mw,112.482
dmu_top,setup_slack_ns,1.14658
dmu_top,synth_cells,10867
dmu_top,timed_endpoints,21476
dmu_top,wire_length_um,2.62277e+06
dmu_top_eco,bench_code_clocks,135
dmu_top_eco,bench_coef_clocks,270
dmu_top_eco,cell_area_um2,369499
dmu_top_eco,core_area_um2,6.99322e+06
dmu_top_eco,die_area_um2,7.07561e+06
dmu_top_eco,excepted_endpoints,5006
dmu_top_eco,exceptions,15
dmu_top_eco,hold_slack_ns,0.062955
dmu_top_eco,max_delays_ns,21.9
dmu_top_eco,period_ns,7.3
dmu_top_eco,power_mw,103.771
dmu_top_eco,setup_slack_ns,0.363524
dmu_top_eco,synth_cells,9523
dmu_top_eco,timed_endpoints,19030
dmu_top_eco,wire_length_um,2.31502e+06
dmu_top_f160,bench_code_clocks,135
dmu_top_f160,bench_coef_clocks,270
dmu_top_f160,cell_area_um2,431034
dmu_top_f160,core_area_um2,6.99322e+06
dmu_top_f160,die_area_um2,7.07561e+06
dmu_top_f160,excepted_endpoints,6126
dmu_top_f160,exceptions,18
dmu_top_f160,hold_slack_ns,0.061611
dmu_top_f160,max_delays_ns,60.75
dmu_top_f160,period_ns,6.25
dmu_top_f160,power_mw,132.086
dmu_top_f160,setup_slack_ns,0.09658
dmu_top_f160,synth_cells,10867
dmu_top_f160,timed_endpoints,21476
dmu_top_f160,wire_length_um,2.62277e+06
