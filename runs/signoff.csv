name,figure,value
mstb,bench_cycles,5883
mstb,bench_lane_symbols_per_clock,16
mstb,bench_port_symbols_per_cycle,16
mstb,bench_workload_end_ns,65163
mstb,bench_workload_start_ns,28797
mstb,cell_area_um2,753370
mstb,core_area_um2,4.35538e+06
mstb,die_area_um2,4.44466e+06
mstb,excepted_endpoints,1179
mstb,exceptions,24
mstb,hold_slack_ns,0.09906
mstb,max_delays_ns,6
mstb,period_ns,12.121
mstb,power_mw,168.673
mstb,setup_slack_ns,2.10261
mstb,synth_cells,43163
mstb,timed_endpoints,66601
mstb,wire_length_um,5.15506e+06
