name,figure,value
craton_gmp,bench_client_gbps,103.084
craton_gmp,bench_line_latency_cycles,3
craton_gmp,cell_area_um2,12889.2
craton_gmp,core_area_um2,23025
craton_gmp,die_area_um2,24354.7
craton_gmp,excepted_endpoints,298
craton_gmp,exceptions,14
craton_gmp,hold_slack_ns,0.005877
craton_gmp,max_delays_ns,4.4445
craton_gmp,period_ns,0.8889
craton_gmp,power_mw,59.3429
craton_gmp,setup_slack_ns,0.021238
craton_gmp,synth_cells,73716
craton_gmp,timed_endpoints,55332
craton_gmp,wire_length_um,792908
