name,figure,value
palette_ep,bench_latency_cycles,6186
palette_ep,cell_area_um2,758804
palette_ep,core_area_um2,2.50568e+06
palette_ep,die_area_um2,2.53282e+06
palette_ep,excepted_endpoints,9418
palette_ep,exceptions,16
palette_ep,hold_slack_ns,-0.252765
palette_ep,max_delays_ns,48.333
palette_ep,period_ns,8.333
palette_ep,power_mw,20.7795
palette_ep,setup_slack_ns,-1.02437
palette_ep,synth_cells,43661
palette_ep,timed_endpoints,29108
palette_ep,wire_length_um,3.02926e+06
