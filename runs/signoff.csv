name,figure,value
cpa_slice,bench_carrier_samples_per_cycle,2
cpa_slice,bench_dac_latency_cycles,25
cpa_slice,cell_area_um2,984794
cpa_slice,core_area_um2,3.64224e+06
cpa_slice,die_area_um2,3.70368e+06
cpa_slice,excepted_endpoints,20978
cpa_slice,exceptions,16
cpa_slice,hold_slack_ns,0.076802
cpa_slice,max_delays_ns,12.5
cpa_slice,period_ns,12.5
cpa_slice,power_mw,117.475
cpa_slice,setup_slack_ns,0.227697
cpa_slice,synth_cells,66128
cpa_slice,timed_endpoints,94278
cpa_slice,wire_length_um,3.8248e+06
