name,figure,value
ddc_top,bench_cycles,11700
ddc_top,bench_cycles_per_sample,10
ddc_top,cell_area_um2,210343
ddc_top,core_area_um2,1.06674e+06
ddc_top,die_area_um2,5.1036e+06
ddc_top,excepted_endpoints,3358
ddc_top,exceptions,8
ddc_top,hold_slack_ns,0.090638
ddc_top,max_delays_ns,16.9
ddc_top,period_ns,9.76562
ddc_top,power_mw,90.7131
ddc_top,setup_slack_ns,1.15713
ddc_top,synth_cells,7367
ddc_top,timed_endpoints,11179
ddc_top,wire_length_um,1.15034e+06
ddc_top-3.1,bench_cycles,11700
ddc_top-3.1,bench_cycles_per_sample,10
ddc_top-3.1,cell_area_um2,210343
ddc_top-3.1,core_area_um2,1.06674e+06
ddc_top-3.1,die_area_um2,5.1036e+06
ddc_top-3.1,excepted_endpoints,3358
ddc_top-3.1,exceptions,8
ddc_top-3.1,hold_slack_ns,0.090638
ddc_top-3.1,max_delays_ns,16.9
ddc_top-3.1,period_ns,9.76562
ddc_top-3.1,power_mw,90.7133
ddc_top-3.1,setup_slack_ns,1.15713
ddc_top-3.1,synth_cells,7333
ddc_top-3.1,timed_endpoints,11179
ddc_top-3.1,wire_length_um,1.1518e+06
ddc_tuner,bench_cycles,11700
ddc_tuner,bench_cycles_per_sample,10
ddc_tuner,cell_area_um2,438080
ddc_tuner,core_area_um2,920423
ddc_tuner,die_area_um2,947255
ddc_tuner,excepted_endpoints,0
ddc_tuner,exceptions,4
ddc_tuner,hold_slack_ns,0.094992
ddc_tuner,period_ns,9.76562
ddc_tuner,power_mw,20.6658
ddc_tuner,setup_slack_ns,0.757129
ddc_tuner,synth_cells,21885
ddc_tuner,timed_endpoints,21630
ddc_tuner,wire_length_um,1.13647e+06
