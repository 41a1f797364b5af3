name,figure,value
ijroc,bench_bist_ns,256000
ijroc,bench_burst_end_ns,133478
ijroc,bench_burst_start_ns,1217.6
ijroc,bench_output_end_ns,294903
ijroc,bench_region_cycles,33
ijroc,cell_area_um2,1.16241e+06
ijroc,core_area_um2,4.44168e+06
ijroc,core_power_mw,27.8403
ijroc,die_area_um2,8.2369e+06
ijroc,excepted_endpoints,14863
ijroc,exceptions,15
ijroc,hold_slack_ns,0.051696
ijroc,max_delays_ns,67.314
ijroc,multicycles,10
ijroc,period_ns,7.407
ijroc,power_mw,45.5659
ijroc,setup_slack_ns,0
ijroc,synth_cells,49909
ijroc,timed_endpoints,56829
ijroc,wire_length_um,4.09266e+06
ijroc_eco,bench_bist_ns,200000
ijroc_eco,bench_burst_end_ns,133478
ijroc_eco,bench_burst_start_ns,1217.6
ijroc_eco,bench_output_end_ns,294943
ijroc_eco,bench_region_cycles,33
ijroc_eco,cell_area_um2,1.06433e+06
ijroc_eco,core_area_um2,4.44168e+06
ijroc_eco,die_area_um2,8.2369e+06
ijroc_eco,excepted_endpoints,12334
ijroc_eco,exceptions,12
ijroc_eco,hold_slack_ns,0.036678
ijroc_eco,max_delays_ns,21.195
ijroc_eco,multicycles,7
ijroc_eco,period_ns,8.695
ijroc_eco,power_mw,70.853
ijroc_eco,setup_slack_ns,0
ijroc_eco,synth_cells,43840
ijroc_eco,timed_endpoints,53269
ijroc_eco,wire_length_um,3.64019e+06
