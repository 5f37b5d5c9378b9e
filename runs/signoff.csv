name,figure,value
reedsport_qos,bench_arbitration_rbeat_per_kcycle,1000
reedsport_qos,bench_arbitration_req_per_kcycle,1000
reedsport_qos,bench_arbitration_wreq_per_kcycle,110
reedsport_qos,bench_copy_cycles,286
reedsport_qos,bench_cycles,15108
reedsport_qos,bench_model_untimed_latency_max,7
reedsport_qos,bench_rbeat_per_kcycle,999
reedsport_qos,bench_rd_due_wait_max,177
reedsport_qos,bench_rd_next_latency_max,3
reedsport_qos,bench_rd_next_stall_latency_max,10
reedsport_qos,bench_reorder_rd_next_latency_max,5
reedsport_qos,bench_req_per_kcycle,1000
reedsport_qos,bench_rob_follow_latency_max,11
reedsport_qos,bench_rob_head_wait_max,12
reedsport_qos,bench_rob_starve_wait_max,5
reedsport_qos,bench_starve_display_line_wait_max,17
reedsport_qos,bench_starve_display_wait_max,5
reedsport_qos,bench_starve_held_wait_max,88
reedsport_qos,bench_starve_masters_wait_max,177
reedsport_qos,bench_starve_own_beat_wait_max,144
reedsport_qos,bench_wbeat_per_kcycle,999
reedsport_qos,cell_area_um2,13230.3
reedsport_qos,core_area_um2,58560.3
reedsport_qos,die_area_um2,60712.8
reedsport_qos,excepted_endpoints,21570
reedsport_qos,exceptions,24
reedsport_qos,hold_slack_ns,0.005408
reedsport_qos,max_delays_ns,6
reedsport_qos,period_ns,1.06667
reedsport_qos,power_mw,113.98
reedsport_qos,setup_slack_ns,0.110936
reedsport_qos,synth_cells,74641
reedsport_qos,timed_endpoints,79730
reedsport_qos,wire_length_um,925805
reedsport_qos_b0,bench_arbitration_rbeat_per_kcycle,1000
reedsport_qos_b0,bench_arbitration_req_per_kcycle,1000
reedsport_qos_b0,bench_arbitration_wreq_per_kcycle,110
reedsport_qos_b0,bench_copy_cycles,286
reedsport_qos_b0,bench_cycles,15108
reedsport_qos_b0,bench_model_untimed_latency_max,7
reedsport_qos_b0,bench_rbeat_per_kcycle,999
reedsport_qos_b0,bench_rd_due_wait_max,177
reedsport_qos_b0,bench_rd_next_latency_max,3
reedsport_qos_b0,bench_rd_next_stall_latency_max,10
reedsport_qos_b0,bench_reorder_rd_next_latency_max,5
reedsport_qos_b0,bench_req_per_kcycle,1000
reedsport_qos_b0,bench_rob_follow_latency_max,11
reedsport_qos_b0,bench_rob_head_wait_max,12
reedsport_qos_b0,bench_rob_starve_wait_max,5
reedsport_qos_b0,bench_starve_display_line_wait_max,17
reedsport_qos_b0,bench_starve_display_wait_max,5
reedsport_qos_b0,bench_starve_held_wait_max,88
reedsport_qos_b0,bench_starve_masters_wait_max,177
reedsport_qos_b0,bench_starve_own_beat_wait_max,144
reedsport_qos_b0,bench_sticky_access_hits,3
reedsport_qos_b0,bench_wbeat_per_kcycle,999
reedsport_qos_b0,cell_area_um2,13230.3
reedsport_qos_b0,core_area_um2,58560.3
reedsport_qos_b0,die_area_um2,60712.8
reedsport_qos_b0,excepted_endpoints,21578
reedsport_qos_b0,exceptions,24
reedsport_qos_b0,hold_slack_ns,0.005407
reedsport_qos_b0,max_delays_ns,6
reedsport_qos_b0,period_ns,1.06667
reedsport_qos_b0,power_mw,113.985
reedsport_qos_b0,setup_slack_ns,0.110936
reedsport_qos_b0,synth_cells,74990
reedsport_qos_b0,timed_endpoints,79734
reedsport_qos_b0,wire_length_um,926669
