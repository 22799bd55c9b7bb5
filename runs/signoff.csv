name,figure,value
tamworth_dde,bench_latency_cycles,42
tamworth_dde,bench_mpix_s,1920.1
tamworth_dde,cell_area_um2,9876.68
tamworth_dde,core_area_um2,28226.9
tamworth_dde,die_area_um2,29785.2
tamworth_dde,excepted_endpoints,796
tamworth_dde,exceptions,24
tamworth_dde,hold_slack_ns,0.00613
tamworth_dde,max_delays_ns,8.09352
tamworth_dde,period_ns,1.0416
tamworth_dde,power_mw,177.097
tamworth_dde,setup_slack_ns,0.046054
tamworth_dde,synth_cells,64906
tamworth_dde,timed_endpoints,41146
tamworth_dde,wire_length_um,350621
