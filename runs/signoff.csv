name,figure,value
swl_part,bench_latency_cycles,12
swl_part,bench_peak_end_ns,8154.5
swl_part,bench_peak_start_ns,7468.5
swl_part,bench_refused_inserts,47
swl_part,bench_requests_per_cycle,1
swl_part,cell_area_um2,4794.92
swl_part,cells_added,6750
swl_part,core_area_um2,15891.3
swl_part,die_area_um2,16464.2
swl_part,excepted_endpoints,0
swl_part,exceptions,2
swl_part,hold_slack_ns,0.006441
swl_part,logic_power_mw,13.0498
swl_part,period_ns,1
swl_part,power_mw,34.0498
swl_part,setup_slack_ns,0.010524
swl_part,synth_cells,30882
swl_part,timed_endpoints,18815
swl_part,wire_length_um,361131
swl_top,bench_latency_cycles,12
swl_top,bench_peak_end_ns,8154.5
swl_top,bench_peak_start_ns,7468.5
swl_top,bench_refused_inserts,47
swl_top,bench_requests_per_cycle,1
swl_top,cell_area_um2,3381.44
swl_top,cells_added,6803
swl_top,core_area_um2,90303.4
swl_top,die_area_um2,91686.2
swl_top,excepted_endpoints,0
swl_top,exceptions,2
swl_top,hold_slack_ns,0.002237
swl_top,own_power_mw,7.24567
swl_top,period_ns,1
swl_top,power_mw,147.709
swl_top,setup_slack_ns,0.006502
swl_top,synth_cells,16584
swl_top,timed_endpoints,27331
swl_top,wire_length_um,229122
swl_top_ovfl,bench_latency_cycles,12
swl_top_ovfl,bench_peak_end_ns,8154.5
swl_top_ovfl,bench_peak_start_ns,7468.5
swl_top_ovfl,bench_refused_inserts,47
swl_top_ovfl,bench_requests_per_cycle,1
swl_top_ovfl,cell_area_um2,3387.02
swl_top_ovfl,core_area_um2,90303.4
swl_top_ovfl,die_area_um2,91686.2
swl_top_ovfl,excepted_endpoints,0
swl_top_ovfl,exceptions,2
swl_top_ovfl,hold_slack_ns,0.002563
swl_top_ovfl,period_ns,1
swl_top_ovfl,power_mw,147.721
swl_top_ovfl,setup_slack_ns,0.006321
swl_top_ovfl,synth_cells,16741
swl_top_ovfl,timed_endpoints,27359
swl_top_ovfl,wire_length_um,230122
