name,figure,value
fonyod_dsc,bench_output_mpixels_per_s,2246.7
fonyod_dsc,cell_area_um2,16626.7
fonyod_dsc,core_area_um2,55821.8
fonyod_dsc,die_area_um2,56857.7
fonyod_dsc,excepted_endpoints,916
fonyod_dsc,exceptions,14
fonyod_dsc,hold_slack_ns,0.004482
fonyod_dsc,max_delays_ns,0.889
fonyod_dsc,period_ns,0.889
fonyod_dsc,power_mw,105.717
fonyod_dsc,setup_slack_ns,0.008201
fonyod_dsc,synth_cells,111327
fonyod_dsc,timed_endpoints,78120
fonyod_dsc,wire_length_um,854429
