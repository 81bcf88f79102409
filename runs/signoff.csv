name,figure,value
afq_slice,bench_issue_mdps,850.3
afq_slice,bench_latency_cycles,16
afq_slice,bench_power_from_ns,2252.6
afq_slice,bench_power_to_ns,11660.6
afq_slice,cell_area_um2,2678.01
afq_slice,core_area_um2,8058.42
afq_slice,die_area_um2,8458.73
afq_slice,excepted_endpoints,0
afq_slice,exceptions,2
afq_slice,hold_slack_ns,0.010366
afq_slice,period_ns,1.176
afq_slice,power_mw,19.8764
afq_slice,setup_slack_ns,0.025605
afq_slice,synth_cells,15510
afq_slice,timed_endpoints,15532
afq_slice,wire_length_um,110564
