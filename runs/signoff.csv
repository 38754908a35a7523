name,figure,value
peq,bench_burst_cycles,27187
peq,bench_full_rate_from_ns,529705
peq,bench_full_rate_to_ns,1.6173e+06
peq,bench_symbol_cycles,212
peq,cell_area_um2,2.5569e+06
peq,core_area_um2,7.95939e+06
peq,die_area_um2,8.21214e+06
peq,excepted_endpoints,3902
peq,exceptions,22
peq,hold_slack_ns,0.090892
peq,max_delays_ns,18
peq,period_ns,8
peq,power_mw,191.242
peq,setup_slack_ns,0.056796
peq,synth_cells,146864
peq,timed_endpoints,164765
peq,wire_length_um,9.90784e+06
