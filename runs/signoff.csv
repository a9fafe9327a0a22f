name,figure,value
culion_l2,bench_beats_per_port_cycle,1
culion_l2,bench_cycles,6272
culion_l2,bench_hit_latency_cycles,8
culion_l2,bench_steady_end_ns,3455.7
culion_l2,bench_steady_start_ns,1455.7
culion_l2,bench_wake_grant_cycles,3
culion_l2,bench_write_beats_per_port_cycle,1
culion_l2,cell_area_um2,10269.4
culion_l2,core_area_um2,155179
culion_l2,die_area_um2,425893
culion_l2,excepted_endpoints,476
culion_l2,exceptions,14
culion_l2,hold_slack_ns,0.012012
culion_l2,max_delays_ns,1
culion_l2,period_ns,1
culion_l2,power_mw,563.665
culion_l2,setup_slack_ns,0.041813
culion_l2,synth_cells,36422
culion_l2,timed_endpoints,67222
culion_l2,wire_length_um,1.74145e+06
culion_l2_b0,bench_beats_per_port_cycle,1
culion_l2_b0,bench_cycles,6272
culion_l2_b0,bench_demand_grant_cycles,3
culion_l2_b0,bench_hit_latency_cycles,8
culion_l2_b0,bench_steady_end_ns,3455.7
culion_l2_b0,bench_steady_start_ns,1455.7
culion_l2_b0,bench_wake_grant_cycles,3
culion_l2_b0,bench_write_beats_per_port_cycle,1
culion_l2_b0,cell_area_um2,10269.4
culion_l2_b0,core_area_um2,155179
culion_l2_b0,die_area_um2,425893
culion_l2_b0,excepted_endpoints,476
culion_l2_b0,exceptions,14
culion_l2_b0,hold_slack_ns,0.012012
culion_l2_b0,max_delays_ns,1
culion_l2_b0,period_ns,1
culion_l2_b0,power_mw,563.672
culion_l2_b0,setup_slack_ns,0.023443
culion_l2_b0,synth_cells,36157
culion_l2_b0,timed_endpoints,67236
culion_l2_b0,wire_length_um,1.74339e+06
l2_bank,bench_beats_per_port_cycle,1
l2_bank,bench_cycles,6272
l2_bank,bench_hit_latency_cycles,8
l2_bank,bench_steady_end_ns,3455.7
l2_bank,bench_steady_start_ns,1455.7
l2_bank,bench_wake_grant_cycles,3
l2_bank,bench_write_beats_per_port_cycle,1
l2_bank,cell_area_um2,4666.59
l2_bank,core_area_um2,30887.5
l2_bank,die_area_um2,31671
l2_bank,excepted_endpoints,0
l2_bank,exceptions,2
l2_bank,hold_slack_ns,0.001776
l2_bank,period_ns,1
l2_bank,power_mw,66.1628
l2_bank,setup_slack_ns,0.049909
l2_bank,synth_cells,24306
l2_bank,timed_endpoints,28644
l2_bank,wire_length_um,309453
l2_bank_b0,bench_beats_per_port_cycle,1
l2_bank_b0,bench_cycles,6272
l2_bank_b0,bench_demand_grant_cycles,3
l2_bank_b0,bench_hit_latency_cycles,8
l2_bank_b0,bench_steady_end_ns,3455.7
l2_bank_b0,bench_steady_start_ns,1455.7
l2_bank_b0,bench_wake_grant_cycles,3
l2_bank_b0,bench_write_beats_per_port_cycle,1
l2_bank_b0,cell_area_um2,4666.59
l2_bank_b0,core_area_um2,30887.5
l2_bank_b0,die_area_um2,31671
l2_bank_b0,excepted_endpoints,0
l2_bank_b0,exceptions,2
l2_bank_b0,hold_slack_ns,0.001866
l2_bank_b0,period_ns,1
l2_bank_b0,power_mw,66.1632
l2_bank_b0,setup_slack_ns,0.050012
l2_bank_b0,synth_cells,24402
l2_bank_b0,timed_endpoints,28644
l2_bank_b0,wire_length_um,309803
