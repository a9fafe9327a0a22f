name,figure,value
culion_l2,bench_beats_per_port_cycle,1
culion_l2,bench_cycles,6272
culion_l2,bench_hit_latency_cycles,8
culion_l2,bench_steady_end_ns,3455.7
culion_l2,bench_steady_start_ns,1455.7
culion_l2,bench_wake_grant_cycles,3
culion_l2,bench_write_beats_per_port_cycle,1
culion_l2,cell_area_um2,10349.1
culion_l2,core_area_um2,155179
culion_l2,die_area_um2,425893
culion_l2,excepted_endpoints,476
culion_l2,exceptions,14
culion_l2,hold_slack_ns,0.006556
culion_l2,max_delays_ns,1
culion_l2,period_ns,1
culion_l2,power_mw,564.657
culion_l2,setup_slack_ns,0.02379
culion_l2,synth_cells,36378
culion_l2,timed_endpoints,67260
culion_l2,wire_length_um,1.73909e+06
culion_l2_b0,bench_beats_per_port_cycle,1
culion_l2_b0,bench_cycles,6272
culion_l2_b0,bench_demand_grant_cycles,3
culion_l2_b0,bench_hit_latency_cycles,8
culion_l2_b0,bench_steady_end_ns,3455.7
culion_l2_b0,bench_steady_start_ns,1455.7
culion_l2_b0,bench_wake_grant_cycles,3
culion_l2_b0,bench_write_beats_per_port_cycle,1
culion_l2_b0,cell_area_um2,10349.1
culion_l2_b0,core_area_um2,155179
culion_l2_b0,die_area_um2,425893
culion_l2_b0,excepted_endpoints,476
culion_l2_b0,exceptions,14
culion_l2_b0,hold_slack_ns,0.008483
culion_l2_b0,max_delays_ns,1
culion_l2_b0,period_ns,1
culion_l2_b0,power_mw,564.661
culion_l2_b0,setup_slack_ns,0.009314
culion_l2_b0,synth_cells,36964
culion_l2_b0,timed_endpoints,67270
culion_l2_b0,wire_length_um,1.74097e+06
l2_bank,bench_beats_per_port_cycle,1
l2_bank,bench_cycles,6272
l2_bank,bench_hit_latency_cycles,8
l2_bank,bench_steady_end_ns,3455.7
l2_bank,bench_steady_start_ns,1455.7
l2_bank,bench_wake_grant_cycles,3
l2_bank,bench_write_beats_per_port_cycle,1
l2_bank,cell_area_um2,4644.5
l2_bank,core_area_um2,30887.5
l2_bank,die_area_um2,31671
l2_bank,excepted_endpoints,0
l2_bank,exceptions,2
l2_bank,hold_slack_ns,0.010024
l2_bank,period_ns,1
l2_bank,power_mw,66.1584
l2_bank,setup_slack_ns,0.044719
l2_bank,synth_cells,24284
l2_bank,timed_endpoints,28652
l2_bank,wire_length_um,298777
l2_bank_b0,bench_beats_per_port_cycle,1
l2_bank_b0,bench_cycles,6272
l2_bank_b0,bench_demand_grant_cycles,3
l2_bank_b0,bench_hit_latency_cycles,8
l2_bank_b0,bench_steady_end_ns,3455.7
l2_bank_b0,bench_steady_start_ns,1455.7
l2_bank_b0,bench_wake_grant_cycles,3
l2_bank_b0,bench_write_beats_per_port_cycle,1
l2_bank_b0,cell_area_um2,4644.5
l2_bank_b0,core_area_um2,30887.5
l2_bank_b0,die_area_um2,31671
l2_bank_b0,excepted_endpoints,0
l2_bank_b0,exceptions,2
l2_bank_b0,hold_slack_ns,0.010023
l2_bank_b0,period_ns,1
l2_bank_b0,power_mw,66.1586
l2_bank_b0,setup_slack_ns,0.044707
l2_bank_b0,synth_cells,24327
l2_bank_b0,timed_endpoints,28652
l2_bank_b0,wire_length_um,299225
