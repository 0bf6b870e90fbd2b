name,figure,value
lfx_tile,bench_burst_bytes_per_cycle,5.723
lfx_tile,bench_cycles,6882
lfx_tile,bench_throughput_bytes_per_cycle,15.879
lfx_tile,cell_area_um2,6286.21
lfx_tile,core_area_um2,10315.6
lfx_tile,die_area_um2,10786.9
lfx_tile,excepted_endpoints,0
lfx_tile,exceptions,2
lfx_tile,hold_slack_ns,0.007773
lfx_tile,period_ns,0.943
lfx_tile,power_mw,5.67011
lfx_tile,setup_slack_ns,0.049171
lfx_tile,synth_cells,42281
lfx_tile,timed_endpoints,19304
lfx_tile,wire_length_um,348899
lfx_top,bench_burst_bytes_per_cycle,5.723
lfx_top,bench_cycles,6882
lfx_top,bench_throughput_bytes_per_cycle,15.879
lfx_top,cell_area_um2,29988.6
lfx_top,core_area_um2,148639
lfx_top,die_area_um2,152553
lfx_top,excepted_endpoints,602
lfx_top,exceptions,16
lfx_top,hold_slack_ns,0.010495
lfx_top,max_delays_ns,6.929
lfx_top,period_ns,0.943
lfx_top,power_mw,101.72
lfx_top,setup_slack_ns,0.01959
lfx_top,synth_cells,100349
lfx_top,timed_endpoints,163824
lfx_top,wire_length_um,2.54553e+06
