name,figure,value
tisza_ftj,bench_cycles,21452
tisza_ftj,bench_down_latency_cycles,3
tisza_ftj,bench_down_line_rate_pct,100
tisza_ftj,bench_matches_per_flit,4
tisza_ftj,bench_up_latency_cycles,14
tisza_ftj,bench_up_line_rate_pct,100
tisza_ftj,cell_area_um2,27771.8
tisza_ftj,core_area_um2,49380.7
tisza_ftj,die_area_um2,50365.2
tisza_ftj,excepted_endpoints,446
tisza_ftj,exceptions,22
tisza_ftj,hold_slack_ns,0.008625
tisza_ftj,max_delays_ns,1
tisza_ftj,period_ns,1
tisza_ftj,power_mw,189.418
tisza_ftj,setup_slack_ns,0.044942
tisza_ftj,synth_cells,161083
tisza_ftj,timed_endpoints,214076
tisza_ftj,wire_length_um,1.86911e+06
