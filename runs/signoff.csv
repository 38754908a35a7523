name,figure,value
peq,bench_burst_cycles,27187
peq,bench_full_rate_from_ns,529705
peq,bench_full_rate_to_ns,1.6173e+06
peq,bench_symbol_cycles,212
peq,cell_area_um2,2.67136e+06
peq,core_area_um2,6.73168e+06
peq,die_area_um2,6.96345e+06
peq,excepted_endpoints,3050
peq,exceptions,22
peq,hold_slack_ns,0.057552
peq,max_delays_ns,18
peq,period_ns,8
peq,power_mw,194.694
peq,setup_slack_ns,0.043875
peq,synth_cells,146922
peq,timed_endpoints,164701
peq,wire_length_um,1.02129e+07
