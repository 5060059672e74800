name,figure,value
srch,bench_forward_latency,4
srch,bench_symbol_cycles,4336
srch,cell_area_um2,450492
srch,core_area_um2,5.18213e+06
srch,die_area_um2,5.29909e+06
srch,excepted_endpoints,1940
srch,exceptions,8
srch,hold_slack_ns,0.096007
srch,max_delays_ns,53.333
srch,period_ns,13.333
srch,power_mw,86.517
srch,setup_slack_ns,1.09686
srch,synth_cells,22787
srch,timed_endpoints,36492
srch,wire_length_um,1.95778e+06
