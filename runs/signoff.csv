name,figure,value
craton_gmp,bench_client_gbps,103.084
craton_gmp,bench_line_latency_cycles,3
craton_gmp,cell_area_um2,12659.7
craton_gmp,core_area_um2,23025
craton_gmp,die_area_um2,24354.7
craton_gmp,excepted_endpoints,400
craton_gmp,exceptions,15
craton_gmp,hold_slack_ns,0.000515
craton_gmp,max_delays_ns,12.0001
craton_gmp,period_ns,0.8889
craton_gmp,power_mw,58.7052
craton_gmp,setup_slack_ns,0.010043
craton_gmp,synth_cells,73225
craton_gmp,timed_endpoints,54854
craton_gmp,wire_length_um,748535
