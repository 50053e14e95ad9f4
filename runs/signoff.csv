name,figure,value
palette_ep,bench_latency_cycles,6186
palette_ep,cell_area_um2,747604
palette_ep,core_area_um2,2.51861e+06
palette_ep,die_area_um2,2.54581e+06
palette_ep,excepted_endpoints,8732
palette_ep,exceptions,16
palette_ep,hold_slack_ns,0.104754
palette_ep,max_delays_ns,48.333
palette_ep,period_ns,8.333
palette_ep,power_mw,14.9199
palette_ep,setup_slack_ns,0.433324
palette_ep,synth_cells,44177
palette_ep,timed_endpoints,28611
palette_ep,wire_length_um,3.26289e+06
palette_ep_a1,bench_latency_cycles,6186
palette_ep_a1,cell_area_um2,747535
palette_ep_a1,core_area_um2,2.51861e+06
palette_ep_a1,die_area_um2,2.54581e+06
palette_ep_a1,excepted_endpoints,8736
palette_ep_a1,exceptions,16
palette_ep_a1,hold_slack_ns,0.105104
palette_ep_a1,max_delays_ns,48.333
palette_ep_a1,period_ns,8.333
palette_ep_a1,power_mw,14.9773
palette_ep_a1,setup_slack_ns,0.398018
palette_ep_a1,synth_cells,44147
palette_ep_a1,timed_endpoints,28625
palette_ep_a1,wire_length_um,3.26687e+06
palette_ep_b1,bench_latency_cycles,6186
palette_ep_b1,cell_area_um2,742968
palette_ep_b1,core_area_um2,2.37175e+06
palette_ep_b1,die_area_um2,2.39823e+06
palette_ep_b1,excepted_endpoints,8772
palette_ep_b1,exceptions,16
palette_ep_b1,hold_slack_ns,0.101155
palette_ep_b1,max_delays_ns,48.333
palette_ep_b1,period_ns,8.333
palette_ep_b1,power_mw,14.798
palette_ep_b1,setup_slack_ns,0.200722
palette_ep_b1,synth_cells,44147
palette_ep_b1,timed_endpoints,28636
palette_ep_b1,wire_length_um,3.04716e+06
palette_ep_revb,bench_latency_cycles,6186
palette_ep_revb,cell_area_um2,742968
palette_ep_revb,core_area_um2,2.37175e+06
palette_ep_revb,die_area_um2,2.39823e+06
palette_ep_revb,excepted_endpoints,8768
palette_ep_revb,exceptions,16
palette_ep_revb,hold_slack_ns,0.101145
palette_ep_revb,max_delays_ns,48.333
palette_ep_revb,period_ns,8.333
palette_ep_revb,power_mw,14.7688
palette_ep_revb,setup_slack_ns,0.200722
palette_ep_revb,strip_depth_um,75.6
palette_ep_revb,synth_cells,44177
palette_ep_revb,timed_endpoints,28622
palette_ep_revb,utilization_rule_pct,56.3611
palette_ep_revb,wire_length_um,3.04469e+06
