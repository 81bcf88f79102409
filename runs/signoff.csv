name,figure,value
afq_slice,bench_issue_mdps,850.3
afq_slice,bench_latency_cycles,16
afq_slice,bench_power_from_ns,2252.6
afq_slice,bench_power_to_ns,11660.6
afq_slice,cell_area_um2,2726.53
afq_slice,core_area_um2,8058.42
afq_slice,die_area_um2,8458.73
afq_slice,excepted_endpoints,0
afq_slice,exceptions,1
afq_slice,hold_slack_ns,0.009957
afq_slice,period_ns,1.176
afq_slice,power_mw,20.3184
afq_slice,setup_slack_ns,0.059117
afq_slice,synth_cells,15499
afq_slice,timed_endpoints,19132
afq_slice,wire_length_um,115555
afq_slice_1ghz,bench_issue_mdps,1000
afq_slice_1ghz,bench_latency_cycles,16
afq_slice_1ghz,bench_power_from_ns,1915.5
afq_slice_1ghz,bench_power_to_ns,9915.5
afq_slice_1ghz,cell_area_um2,2695.26
afq_slice_1ghz,core_area_um2,8062.39
afq_slice_1ghz,die_area_um2,8462.82
afq_slice_1ghz,excepted_endpoints,0
afq_slice_1ghz,exceptions,1
afq_slice_1ghz,hold_slack_ns,0.010683
afq_slice_1ghz,period_ns,1
afq_slice_1ghz,power_mw,21.5313
afq_slice_1ghz,setup_slack_ns,0.034242
afq_slice_1ghz,synth_cells,15681
afq_slice_1ghz,timed_endpoints,19132
afq_slice_1ghz,wire_length_um,113727
phuket_afq,bench_issue_mdps,850.3
phuket_afq,bench_latency_cycles,16
phuket_afq,bench_power_from_ns,2252.6
phuket_afq,bench_power_to_ns,11660.6
phuket_afq,cell_area_um2,1239.21
phuket_afq,core_area_um2,98272.9
phuket_afq,die_area_um2,99778.5
phuket_afq,excepted_endpoints,4
phuket_afq,exceptions,5
phuket_afq,hold_slack_ns,0.010666
phuket_afq,max_delays_ns,0.6
phuket_afq,period_ns,1.176
phuket_afq,power_mw,165.746
phuket_afq,setup_slack_ns,0.077641
phuket_afq,synth_cells,6133
phuket_afq,timed_endpoints,10894
phuket_afq,wire_length_um,180389
phuket_afq6,bench_issue_mdps,850.3
phuket_afq6,bench_latency_cycles,15
phuket_afq6,bench_power_from_ns,2252.6
phuket_afq6,bench_power_to_ns,11660.6
phuket_afq6,cell_area_um2,1159.81
phuket_afq6,core_area_um2,70668
phuket_afq6,die_area_um2,71889.7
phuket_afq6,excepted_endpoints,4
phuket_afq6,exceptions,5
phuket_afq6,hold_slack_ns,0.012288
phuket_afq6,max_delays_ns,0.6
phuket_afq6,period_ns,1.176
phuket_afq6,power_mw,124.908
phuket_afq6,setup_slack_ns,0.096155
phuket_afq6,synth_cells,6042
phuket_afq6,timed_endpoints,9818
phuket_afq6,wire_length_um,135275
phuket_afq6_eco1,bench_issue_mdps,850.3
phuket_afq6_eco1,bench_latency_cycles,15
phuket_afq6_eco1,bench_power_from_ns,2252.6
phuket_afq6_eco1,bench_power_to_ns,11660.6
phuket_afq6_eco1,cell_area_um2,1159.81
phuket_afq6_eco1,core_area_um2,70668
phuket_afq6_eco1,die_area_um2,71889.7
phuket_afq6_eco1,excepted_endpoints,4
phuket_afq6_eco1,exceptions,5
phuket_afq6_eco1,hold_slack_ns,0.012282
phuket_afq6_eco1,max_delays_ns,0.6
phuket_afq6_eco1,period_ns,1.176
phuket_afq6_eco1,power_mw,124.908
phuket_afq6_eco1,setup_slack_ns,0.096155
phuket_afq6_eco1,synth_cells,5991
phuket_afq6_eco1,timed_endpoints,9818
phuket_afq6_eco1,wire_length_um,135288
phuket_afq_1ghz,bench_issue_mdps,1000
phuket_afq_1ghz,bench_latency_cycles,16
phuket_afq_1ghz,bench_power_from_ns,1915.5
phuket_afq_1ghz,bench_power_to_ns,9915.5
phuket_afq_1ghz,cell_area_um2,1247.06
phuket_afq_1ghz,core_area_um2,98449.9
phuket_afq_1ghz,die_area_um2,99956.6
phuket_afq_1ghz,excepted_endpoints,4
phuket_afq_1ghz,exceptions,5
phuket_afq_1ghz,hold_slack_ns,0.01057
phuket_afq_1ghz,max_delays_ns,0.6
phuket_afq_1ghz,period_ns,1
phuket_afq_1ghz,power_mw,175.912
phuket_afq_1ghz,setup_slack_ns,0.066216
phuket_afq_1ghz,synth_cells,6205
phuket_afq_1ghz,timed_endpoints,10891
phuket_afq_1ghz,wire_length_um,180589
phuket_afq_eco1,bench_issue_mdps,850.3
phuket_afq_eco1,bench_latency_cycles,16
phuket_afq_eco1,bench_power_from_ns,2252.6
phuket_afq_eco1,bench_power_to_ns,11660.6
phuket_afq_eco1,cell_area_um2,1239.21
phuket_afq_eco1,core_area_um2,98272.9
phuket_afq_eco1,die_area_um2,99778.5
phuket_afq_eco1,excepted_endpoints,4
phuket_afq_eco1,exceptions,5
phuket_afq_eco1,hold_slack_ns,0.010666
phuket_afq_eco1,max_delays_ns,0.6
phuket_afq_eco1,period_ns,1.176
phuket_afq_eco1,power_mw,165.746
phuket_afq_eco1,setup_slack_ns,0.077618
phuket_afq_eco1,synth_cells,6158
phuket_afq_eco1,timed_endpoints,10894
phuket_afq_eco1,wire_length_um,180403
phuket_afq_eco2,bench_issue_mdps,850.3
phuket_afq_eco2,bench_latency_cycles,16
phuket_afq_eco2,bench_power_from_ns,2252.6
phuket_afq_eco2,bench_power_to_ns,11660.6
phuket_afq_eco2,cell_area_um2,1239.21
phuket_afq_eco2,core_area_um2,98272.9
phuket_afq_eco2,die_area_um2,99778.5
phuket_afq_eco2,excepted_endpoints,4
phuket_afq_eco2,exceptions,5
phuket_afq_eco2,hold_slack_ns,0.010666
phuket_afq_eco2,max_delays_ns,0.6
phuket_afq_eco2,period_ns,1.176
phuket_afq_eco2,power_mw,165.746
phuket_afq_eco2,setup_slack_ns,0.077612
phuket_afq_eco2,synth_cells,6087
phuket_afq_eco2,timed_endpoints,10896
phuket_afq_eco2,wire_length_um,180464
