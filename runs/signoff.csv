name,figure,value
srch,bench_forward_latency,4
srch,bench_symbol_cycles,4336
srch,cell_area_um2,463334
srch,core_area_um2,5.18213e+06
srch,die_area_um2,5.29909e+06
srch,excepted_endpoints,1710
srch,exceptions,8
srch,hold_slack_ns,0.096441
srch,max_delays_ns,53.333
srch,period_ns,13.333
srch,power_mw,63.022
srch,setup_slack_ns,1.65662
srch,synth_cells,23164
srch,timed_endpoints,37078
srch,wire_length_um,2.11538e+06
