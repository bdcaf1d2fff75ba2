name,figure,value
cpa_slice,bench_carrier_samples_per_cycle,2
cpa_slice,bench_dac_latency_cycles,25
cpa_slice,cell_area_um2,1.08577e+06
cpa_slice,core_area_um2,3.73733e+06
cpa_slice,die_area_um2,3.79991e+06
cpa_slice,excepted_endpoints,21322
cpa_slice,exceptions,16
cpa_slice,hold_slack_ns,0.027259
cpa_slice,max_delays_ns,12.5
cpa_slice,period_ns,12.5
cpa_slice,power_mw,93.3975
cpa_slice,setup_slack_ns,1.88545
cpa_slice,synth_cells,72957
cpa_slice,timed_endpoints,99790
cpa_slice,wire_length_um,4.16397e+06
cpa_slice_100mhz,bench_carrier_samples_per_cycle,2
cpa_slice_100mhz,bench_dac_latency_cycles,25
cpa_slice_100mhz,cell_area_um2,1.08577e+06
cpa_slice_100mhz,core_area_um2,3.73733e+06
cpa_slice_100mhz,die_area_um2,3.79991e+06
cpa_slice_100mhz,excepted_endpoints,21322
cpa_slice_100mhz,exceptions,16
cpa_slice_100mhz,hold_slack_ns,0.027259
cpa_slice_100mhz,max_delays_ns,10
cpa_slice_100mhz,period_ns,10
cpa_slice_100mhz,power_mw,116.978
cpa_slice_100mhz,setup_slack_ns,0.626544
cpa_slice_100mhz,synth_cells,72957
cpa_slice_100mhz,timed_endpoints,99790
cpa_slice_100mhz,wire_length_um,4.16397e+06
cpa_slice_eco,bench_carrier_samples_per_cycle,2
cpa_slice_eco,bench_dac_latency_cycles,25
cpa_slice_eco,cell_area_um2,1.03483e+06
cpa_slice_eco,core_area_um2,3.73733e+06
cpa_slice_eco,die_area_um2,3.79991e+06
cpa_slice_eco,excepted_endpoints,20124
cpa_slice_eco,exceptions,16
cpa_slice_eco,hold_slack_ns,0.061584
cpa_slice_eco,max_delays_ns,12.5
cpa_slice_eco,period_ns,12.5
cpa_slice_eco,power_mw,91.2355
cpa_slice_eco,setup_slack_ns,0.762956
cpa_slice_eco,synth_cells,67933
cpa_slice_eco,timed_endpoints,96515
cpa_slice_eco,wire_length_um,4.03865e+06
