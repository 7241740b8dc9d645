name,figure,value
ddc_top,bench_cycles,11700
ddc_top,bench_cycles_per_sample,10
ddc_top,cell_area_um2,190033
ddc_top,core_area_um2,1.06674e+06
ddc_top,die_area_um2,5.1036e+06
ddc_top,excepted_endpoints,3230
ddc_top,exceptions,8
ddc_top,hold_slack_ns,0.069262
ddc_top,max_delays_ns,16.9
ddc_top,period_ns,9.76562
ddc_top,power_mw,112.411
ddc_top,setup_slack_ns,0.570465
ddc_top,synth_cells,6912
ddc_top,timed_endpoints,10785
ddc_top,wire_length_um,1.07404e+06
ddc_top_eco,bench_cycles,11700
ddc_top_eco,bench_cycles_per_sample,10
ddc_top_eco,cell_area_um2,198265
ddc_top_eco,core_area_um2,1.06674e+06
ddc_top_eco,die_area_um2,5.1036e+06
ddc_top_eco,excepted_endpoints,3358
ddc_top_eco,exceptions,8
ddc_top_eco,hold_slack_ns,0.069679
ddc_top_eco,max_delays_ns,16.9
ddc_top_eco,period_ns,9.76562
ddc_top_eco,power_mw,112.861
ddc_top_eco,setup_slack_ns,0.573051
ddc_top_eco,synth_cells,7327
ddc_top_eco,timed_endpoints,11169
ddc_top_eco,wire_length_um,1.13614e+06
ddc_tuner,bench_cycles,11700
ddc_tuner,bench_cycles_per_sample,10
ddc_tuner,cell_area_um2,421480
ddc_tuner,core_area_um2,920423
ddc_tuner,die_area_um2,947255
ddc_tuner,excepted_endpoints,0
ddc_tuner,exceptions,4
ddc_tuner,hold_slack_ns,0.078757
ddc_tuner,period_ns,9.76562
ddc_tuner,power_mw,25.9921
ddc_tuner,setup_slack_ns,0.970194
ddc_tuner,synth_cells,22204
ddc_tuner,timed_endpoints,20614
ddc_tuner,wire_length_um,1.02811e+06
