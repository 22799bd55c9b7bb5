name,figure,value
tamworth_dde,bench_latency_cycles,42
tamworth_dde,bench_mpix_s,1814.7
tamworth_dde,cell_area_um2,9903.54
tamworth_dde,core_area_um2,28226.9
tamworth_dde,die_area_um2,29785.2
tamworth_dde,excepted_endpoints,796
tamworth_dde,exceptions,23
tamworth_dde,hold_slack_ns,0.007607
tamworth_dde,max_delays_ns,8.09352
tamworth_dde,period_ns,1.0416
tamworth_dde,power_mw,148.502
tamworth_dde,setup_slack_ns,0.047136
tamworth_dde,synth_cells,64906
tamworth_dde,timed_endpoints,50329
tamworth_dde,wire_length_um,355761
tamworth_dde_revb,bench_latency_cycles,42
tamworth_dde_revb,bench_mpix_s,1814.7
tamworth_dde_revb,cell_area_um2,9903.54
tamworth_dde_revb,core_area_um2,28226.9
tamworth_dde_revb,die_area_um2,29785.2
tamworth_dde_revb,excepted_endpoints,796
tamworth_dde_revb,exceptions,23
tamworth_dde_revb,hold_slack_ns,0.007607
tamworth_dde_revb,max_delays_ns,14.5332
tamworth_dde_revb,period_ns,1
tamworth_dde_revb,power_mw,154.614
tamworth_dde_revb,revb_mpix_s,1890.19
tamworth_dde_revb,setup_slack_ns,0.005536
tamworth_dde_revb,synth_cells,64906
tamworth_dde_revb,timed_endpoints,50329
tamworth_dde_revb,wire_length_um,355761
tamworth_dde_revc,bench_latency_cycles,42
tamworth_dde_revc,bench_mpix_s,1814.7
tamworth_dde_revc,cell_area_um2,9902.02
tamworth_dde_revc,core_area_um2,28226.9
tamworth_dde_revc,die_area_um2,29785.2
tamworth_dde_revc,excepted_endpoints,796
tamworth_dde_revc,exceptions,23
tamworth_dde_revc,hold_slack_ns,0.006469
tamworth_dde_revc,max_delays_ns,14.2196
tamworth_dde_revc,period_ns,0.9091
tamworth_dde_revc,power_mw,169.576
tamworth_dde_revc,revc_mpix_s,2079.19
tamworth_dde_revc,setup_slack_ns,0.03796
tamworth_dde_revc,synth_cells,64906
tamworth_dde_revc,timed_endpoints,50329
tamworth_dde_revc,wire_length_um,354979
