name,figure,value
palette_ep,bench_latency_cycles,6186
palette_ep,cell_area_um2,726945
palette_ep,core_area_um2,2.51861e+06
palette_ep,die_area_um2,2.54581e+06
palette_ep,excepted_endpoints,9572
palette_ep,exceptions,16
palette_ep,hold_slack_ns,0.09604
palette_ep,max_delays_ns,48.333
palette_ep,period_ns,8.333
palette_ep,power_mw,14.5423
palette_ep,setup_slack_ns,0.519881
palette_ep,synth_cells,44124
palette_ep,timed_endpoints,29402
palette_ep,wire_length_um,3.11579e+06
palette_ep_revb,bench_latency_cycles,6186
palette_ep_revb,cell_area_um2,725332
palette_ep_revb,core_area_um2,2.37175e+06
palette_ep_revb,die_area_um2,2.39823e+06
palette_ep_revb,excepted_endpoints,9576
palette_ep_revb,exceptions,16
palette_ep_revb,hold_slack_ns,0.088741
palette_ep_revb,max_delays_ns,48.333
palette_ep_revb,period_ns,8.333
palette_ep_revb,power_mw,14.3609
palette_ep_revb,setup_slack_ns,0.195167
palette_ep_revb,strip_depth_um,75.6
palette_ep_revb,synth_cells,44124
palette_ep_revb,timed_endpoints,29381
palette_ep_revb,utilization_rule_pct,56.3611
palette_ep_revb,wire_length_um,2.96151e+06
