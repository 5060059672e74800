name,figure,value
srch,bench_forward_latency,4
srch,bench_symbol_cycles,4336
srch,cell_area_um2,460410
srch,core_area_um2,5.18213e+06
srch,die_area_um2,5.29909e+06
srch,excepted_endpoints,1954
srch,exceptions,8
srch,hold_slack_ns,0.099415
srch,max_delays_ns,53.333
srch,period_ns,13.333
srch,power_mw,62.3406
srch,setup_slack_ns,1.05104
srch,synth_cells,22947
srch,timed_endpoints,36814
srch,wire_length_um,2.21938e+06
