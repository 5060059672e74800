name,figure,value
srch,bench_forward_latency,4
srch,bench_symbol_cycles,4336
srch,cell_area_um2,456567
srch,core_area_um2,5.18213e+06
srch,die_area_um2,5.29909e+06
srch,excepted_endpoints,1952
srch,exceptions,8
srch,hold_slack_ns,0.100586
srch,max_delays_ns,53.333
srch,period_ns,13.333
srch,power_mw,62.6135
srch,setup_slack_ns,0.872564
srch,synth_cells,22858
srch,timed_endpoints,36808
srch,wire_length_um,2.12821e+06
