name,figure,value
gironde_smu,bench_fragments_per_cycle,4
gironde_smu,bench_hit_latency_max_cycles,10
gironde_smu,bench_lanes,3
gironde_smu,bench_lookups_per_cycle,3
gironde_smu,bench_power_end_ns,1295
gironde_smu,bench_power_start_ns,271
gironde_smu,cell_area_um2,3896.36
gironde_smu,core_area_um2,17739.9
gironde_smu,die_area_um2,18943.4
gironde_smu,excepted_endpoints,912
gironde_smu,exceptions,5
gironde_smu,hold_slack_ns,0.007041
gironde_smu,lookups_per_lane_cycle,1
gironde_smu,max_delays_ns,1
gironde_smu,period_ns,1
gironde_smu,power_mw,70.848
gironde_smu,setup_slack_ns,0.075315
gironde_smu,synth_cells,19470
gironde_smu,timed_endpoints,29680
gironde_smu,wire_length_um,200319
gironde_smu_1200,bench_fragments_per_cycle,4
gironde_smu_1200,bench_hit_latency_max_cycles,10
gironde_smu_1200,bench_lanes,3
gironde_smu_1200,bench_lookups_per_cycle,3
gironde_smu_1200,bench_power_end_ns,1092.42
gironde_smu_1200,bench_power_start_ns,240.448
gironde_smu_1200,cell_area_um2,4058.26
gironde_smu_1200,core_area_um2,17739.9
gironde_smu_1200,die_area_um2,18943.4
gironde_smu_1200,excepted_endpoints,916
gironde_smu_1200,exceptions,5
gironde_smu_1200,hold_slack_ns,0.009877
gironde_smu_1200,lookups_per_lane_cycle,1
gironde_smu_1200,max_delays_ns,0.832
gironde_smu_1200,period_ns,0.832
gironde_smu_1200,power_mw,80.6842
gironde_smu_1200,setup_slack_ns,0.029239
gironde_smu_1200,synth_cells,20635
gironde_smu_1200,timed_endpoints,29685
gironde_smu_1200,wire_length_um,203312
gironde_smu_1200_eco3,bench_fragments_per_cycle,4
gironde_smu_1200_eco3,bench_hit_latency_max_cycles,10
gironde_smu_1200_eco3,bench_lanes,3
gironde_smu_1200_eco3,bench_lookups_per_cycle,3
gironde_smu_1200_eco3,bench_power_end_ns,1092.42
gironde_smu_1200_eco3,bench_power_start_ns,240.448
gironde_smu_1200_eco3,cell_area_um2,4090.81
gironde_smu_1200_eco3,core_area_um2,17739.9
gironde_smu_1200_eco3,die_area_um2,18943.4
gironde_smu_1200_eco3,eco_cells_changed,181
gironde_smu_1200_eco3,excepted_endpoints,916
gironde_smu_1200_eco3,exceptions,5
gironde_smu_1200_eco3,hold_slack_ns,0.009881
gironde_smu_1200_eco3,lookups_per_lane_cycle,1
gironde_smu_1200_eco3,max_delays_ns,0.832
gironde_smu_1200_eco3,period_ns,0.832
gironde_smu_1200_eco3,power_mw,80.7107
gironde_smu_1200_eco3,setup_slack_ns,0.018007
gironde_smu_1200_eco3,synth_cells,20949
gironde_smu_1200_eco3,timed_endpoints,29977
gironde_smu_1200_eco3,wire_length_um,205177
gironde_smu_cache128,bench_fragments_per_cycle,4
gironde_smu_cache128,bench_hit_latency_max_cycles,10
gironde_smu_cache128,bench_lanes,3
gironde_smu_cache128,bench_lookups_per_cycle,3
gironde_smu_cache128,bench_power_end_ns,1295
gironde_smu_cache128,bench_power_start_ns,271
gironde_smu_cache128,bench_sweep_refills,0
gironde_smu_cache128,cell_area_um2,4568.93
gironde_smu_cache128,core_area_um2,25764.7
gironde_smu_cache128,die_area_um2,27210.8
gironde_smu_cache128,excepted_endpoints,924
gironde_smu_cache128,exceptions,5
gironde_smu_cache128,hold_slack_ns,0.011122
gironde_smu_cache128,lookups_per_lane_cycle,1
gironde_smu_cache128,max_delays_ns,1
gironde_smu_cache128,period_ns,1
gironde_smu_cache128,power_mw,95.1391
gironde_smu_cache128,setup_slack_ns,0.084461
gironde_smu_cache128,synth_cells,22634
gironde_smu_cache128,timed_endpoints,34203
gironde_smu_cache128,wire_length_um,232384
gironde_smu_cache128_eco3,bench_fragments_per_cycle,4
gironde_smu_cache128_eco3,bench_hit_latency_max_cycles,10
gironde_smu_cache128_eco3,bench_lanes,3
gironde_smu_cache128_eco3,bench_lookups_per_cycle,3
gironde_smu_cache128_eco3,bench_power_end_ns,1295
gironde_smu_cache128_eco3,bench_power_start_ns,271
gironde_smu_cache128_eco3,bench_sweep_refills,0
gironde_smu_cache128_eco3,cell_area_um2,4599.39
gironde_smu_cache128_eco3,core_area_um2,25764.7
gironde_smu_cache128_eco3,die_area_um2,27210.8
gironde_smu_cache128_eco3,eco_cells_changed,161
gironde_smu_cache128_eco3,excepted_endpoints,924
gironde_smu_cache128_eco3,exceptions,5
gironde_smu_cache128_eco3,hold_slack_ns,0.009788
gironde_smu_cache128_eco3,lookups_per_lane_cycle,1
gironde_smu_cache128_eco3,max_delays_ns,1
gironde_smu_cache128_eco3,period_ns,1
gironde_smu_cache128_eco3,power_mw,95.1602
gironde_smu_cache128_eco3,setup_slack_ns,0.070684
gironde_smu_cache128_eco3,synth_cells,22794
gironde_smu_cache128_eco3,timed_endpoints,34495
gironde_smu_cache128_eco3,wire_length_um,233835
gironde_smu_compact,bench_fragments_per_cycle,4
gironde_smu_compact,bench_hit_latency_max_cycles,10
gironde_smu_compact,bench_lanes,3
gironde_smu_compact,bench_lookups_per_cycle,3
gironde_smu_compact,bench_power_end_ns,1295
gironde_smu_compact,bench_power_start_ns,271
gironde_smu_compact,cell_area_um2,3937.93
gironde_smu_compact,core_area_um2,14287.4
gironde_smu_compact,die_area_um2,15369.5
gironde_smu_compact,excepted_endpoints,916
gironde_smu_compact,exceptions,5
gironde_smu_compact,hold_slack_ns,0.007679
gironde_smu_compact,lookups_per_lane_cycle,1
gironde_smu_compact,max_delays_ns,1
gironde_smu_compact,period_ns,1
gironde_smu_compact,power_mw,71.2327
gironde_smu_compact,setup_slack_ns,0.079028
gironde_smu_compact,synth_cells,19599
gironde_smu_compact,timed_endpoints,29685
gironde_smu_compact,wire_length_um,198691
gironde_smu_compact_eco3,bench_fragments_per_cycle,4
gironde_smu_compact_eco3,bench_hit_latency_max_cycles,10
gironde_smu_compact_eco3,bench_lanes,3
gironde_smu_compact_eco3,bench_lookups_per_cycle,3
gironde_smu_compact_eco3,bench_power_end_ns,1295
gironde_smu_compact_eco3,bench_power_start_ns,271
gironde_smu_compact_eco3,cell_area_um2,3978.02
gironde_smu_compact_eco3,core_area_um2,14287.4
gironde_smu_compact_eco3,die_area_um2,15369.5
gironde_smu_compact_eco3,eco_cells_changed,271
gironde_smu_compact_eco3,excepted_endpoints,916
gironde_smu_compact_eco3,exceptions,5
gironde_smu_compact_eco3,hold_slack_ns,0.007679
gironde_smu_compact_eco3,lookups_per_lane_cycle,1
gironde_smu_compact_eco3,max_delays_ns,1
gironde_smu_compact_eco3,period_ns,1
gironde_smu_compact_eco3,power_mw,71.2967
gironde_smu_compact_eco3,setup_slack_ns,0.082391
gironde_smu_compact_eco3,synth_cells,19655
gironde_smu_compact_eco3,timed_endpoints,29977
gironde_smu_compact_eco3,wire_length_um,200654
gironde_smu_eco1,bench_fragments_per_cycle,4
gironde_smu_eco1,bench_hit_latency_max_cycles,10
gironde_smu_eco1,bench_lanes,3
gironde_smu_eco1,bench_lookups_per_cycle,3
gironde_smu_eco1,bench_power_end_ns,1295
gironde_smu_eco1,bench_power_start_ns,271
gironde_smu_eco1,cell_area_um2,3911.92
gironde_smu_eco1,core_area_um2,17739.9
gironde_smu_eco1,die_area_um2,18943.4
gironde_smu_eco1,eco_cells_changed,142
gironde_smu_eco1,excepted_endpoints,916
gironde_smu_eco1,exceptions,5
gironde_smu_eco1,hold_slack_ns,0.008417
gironde_smu_eco1,lookups_per_lane_cycle,1
gironde_smu_eco1,max_delays_ns,1
gironde_smu_eco1,period_ns,1
gironde_smu_eco1,power_mw,70.9059
gironde_smu_eco1,setup_slack_ns,0.07297
gironde_smu_eco1,synth_cells,19599
gironde_smu_eco1,timed_endpoints,29685
gironde_smu_eco1,wire_length_um,201127
gironde_smu_eco1_eco3,bench_fragments_per_cycle,4
gironde_smu_eco1_eco3,bench_hit_latency_max_cycles,10
gironde_smu_eco1_eco3,bench_lanes,3
gironde_smu_eco1_eco3,bench_lookups_per_cycle,3
gironde_smu_eco1_eco3,bench_power_end_ns,1295
gironde_smu_eco1_eco3,bench_power_start_ns,271
gironde_smu_eco1_eco3,cell_area_um2,3942.69
gironde_smu_eco1_eco3,core_area_um2,17739.9
gironde_smu_eco1_eco3,die_area_um2,18943.4
gironde_smu_eco1_eco3,eco_cells_changed,163
gironde_smu_eco1_eco3,excepted_endpoints,916
gironde_smu_eco1_eco3,exceptions,5
gironde_smu_eco1_eco3,hold_slack_ns,0.006445
gironde_smu_eco1_eco3,lookups_per_lane_cycle,1
gironde_smu_eco1_eco3,max_delays_ns,1
gironde_smu_eco1_eco3,period_ns,1
gironde_smu_eco1_eco3,power_mw,70.9288
gironde_smu_eco1_eco3,setup_slack_ns,0.07211
gironde_smu_eco1_eco3,synth_cells,19655
gironde_smu_eco1_eco3,timed_endpoints,29977
gironde_smu_eco1_eco3,wire_length_um,203269
gironde_smu_eco2,bench_fragments_per_cycle,4
gironde_smu_eco2,bench_hit_latency_max_cycles,10
gironde_smu_eco2,bench_lanes,3
gironde_smu_eco2,bench_lookups_per_cycle,3
gironde_smu_eco2,bench_power_end_ns,1295
gironde_smu_eco2,bench_power_start_ns,271
gironde_smu_eco2,cell_area_um2,4268.41
gironde_smu_eco2,core_area_um2,17739.9
gironde_smu_eco2,die_area_um2,18943.4
gironde_smu_eco2,excepted_endpoints,920
gironde_smu_eco2,exceptions,5
gironde_smu_eco2,hold_slack_ns,0.009478
gironde_smu_eco2,lookups_per_lane_cycle,1
gironde_smu_eco2,max_delays_ns,1
gironde_smu_eco2,period_ns,1
gironde_smu_eco2,power_mw,71.3189
gironde_smu_eco2,setup_slack_ns,0.060816
gironde_smu_eco2,synth_cells,19540
gironde_smu_eco2,timed_endpoints,29690
gironde_smu_eco2,wire_length_um,204710
gironde_smu_eco2_eco3,bench_fragments_per_cycle,4
gironde_smu_eco2_eco3,bench_hit_latency_max_cycles,10
gironde_smu_eco2_eco3,bench_lanes,3
gironde_smu_eco2_eco3,bench_lookups_per_cycle,3
gironde_smu_eco2_eco3,bench_power_end_ns,1295
gironde_smu_eco2_eco3,bench_power_start_ns,271
gironde_smu_eco2_eco3,cell_area_um2,4302.15
gironde_smu_eco2_eco3,core_area_um2,17739.9
gironde_smu_eco2_eco3,die_area_um2,18943.4
gironde_smu_eco2_eco3,eco_cells_changed,201
gironde_smu_eco2_eco3,excepted_endpoints,920
gironde_smu_eco2_eco3,exceptions,5
gironde_smu_eco2_eco3,hold_slack_ns,0.009476
gironde_smu_eco2_eco3,lookups_per_lane_cycle,1
gironde_smu_eco2_eco3,max_delays_ns,1
gironde_smu_eco2_eco3,period_ns,1
gironde_smu_eco2_eco3,power_mw,71.3581
gironde_smu_eco2_eco3,setup_slack_ns,0.05938
gironde_smu_eco2_eco3,synth_cells,19762
gironde_smu_eco2_eco3,timed_endpoints,29982
gironde_smu_eco2_eco3,wire_length_um,206866
gironde_smu_eco3,bench_fragments_per_cycle,4
gironde_smu_eco3,bench_hit_latency_max_cycles,10
gironde_smu_eco3,bench_lanes,3
gironde_smu_eco3,bench_lookups_per_cycle,3
gironde_smu_eco3,bench_power_end_ns,1295
gironde_smu_eco3,bench_power_start_ns,271
gironde_smu_eco3,cell_area_um2,3927.17
gironde_smu_eco3,core_area_um2,17739.9
gironde_smu_eco3,die_area_um2,18943.4
gironde_smu_eco3,eco_cells_changed,163
gironde_smu_eco3,excepted_endpoints,912
gironde_smu_eco3,exceptions,5
gironde_smu_eco3,hold_slack_ns,0.005942
gironde_smu_eco3,lookups_per_lane_cycle,1
gironde_smu_eco3,max_delays_ns,1
gironde_smu_eco3,period_ns,1
gironde_smu_eco3,power_mw,70.8718
gironde_smu_eco3,setup_slack_ns,0.073739
gironde_smu_eco3,synth_cells,19546
gironde_smu_eco3,timed_endpoints,29972
gironde_smu_eco3,wire_length_um,202432
gironde_smu_lp,bench_fragments_per_cycle,4
gironde_smu_lp,bench_hit_latency_max_cycles,10
gironde_smu_lp,bench_lanes,3
gironde_smu_lp,bench_lookups_per_cycle,3
gironde_smu_lp,bench_power_end_ns,1295
gironde_smu_lp,bench_power_start_ns,271
gironde_smu_lp,cell_area_um2,3958.21
gironde_smu_lp,core_area_um2,14287.4
gironde_smu_lp,die_area_um2,15369.5
gironde_smu_lp,excepted_endpoints,924
gironde_smu_lp,exceptions,5
gironde_smu_lp,hold_slack_ns,0.010514
gironde_smu_lp,lookups_per_lane_cycle,1
gironde_smu_lp,max_delays_ns,1
gironde_smu_lp,period_ns,1
gironde_smu_lp,power_mw,70.7656
gironde_smu_lp,setup_slack_ns,0.07424
gironde_smu_lp,synth_cells,20157
gironde_smu_lp,timed_endpoints,29691
gironde_smu_lp,wire_length_um,197875
gironde_smu_lp_eco3,bench_fragments_per_cycle,4
gironde_smu_lp_eco3,bench_hit_latency_max_cycles,10
gironde_smu_lp_eco3,bench_lanes,3
gironde_smu_lp_eco3,bench_lookups_per_cycle,3
gironde_smu_lp_eco3,bench_power_end_ns,1295
gironde_smu_lp_eco3,bench_power_start_ns,271
gironde_smu_lp_eco3,cell_area_um2,3988.84
gironde_smu_lp_eco3,core_area_um2,14287.4
gironde_smu_lp_eco3,die_area_um2,15369.5
gironde_smu_lp_eco3,eco_cells_changed,162
gironde_smu_lp_eco3,excepted_endpoints,924
gironde_smu_lp_eco3,exceptions,5
gironde_smu_lp_eco3,hold_slack_ns,0.009067
gironde_smu_lp_eco3,lookups_per_lane_cycle,1
gironde_smu_lp_eco3,max_delays_ns,1
gironde_smu_lp_eco3,period_ns,1
gironde_smu_lp_eco3,power_mw,70.7923
gironde_smu_lp_eco3,setup_slack_ns,0.062314
gironde_smu_lp_eco3,synth_cells,20284
gironde_smu_lp_eco3,timed_endpoints,29983
gironde_smu_lp_eco3,wire_length_um,200173
gironde_smu_spares,bench_fragments_per_cycle,4
gironde_smu_spares,bench_hit_latency_max_cycles,10
gironde_smu_spares,bench_lanes,3
gironde_smu_spares,bench_lookups_per_cycle,3
gironde_smu_spares,bench_power_end_ns,1295
gironde_smu_spares,bench_power_start_ns,271
gironde_smu_spares,cell_area_um2,4268.41
gironde_smu_spares,core_area_um2,17739.9
gironde_smu_spares,die_area_um2,18943.4
gironde_smu_spares,excepted_endpoints,916
gironde_smu_spares,exceptions,5
gironde_smu_spares,hold_slack_ns,0.009478
gironde_smu_spares,lookups_per_lane_cycle,1
gironde_smu_spares,max_delays_ns,1
gironde_smu_spares,period_ns,1
gironde_smu_spares,power_mw,71.3141
gironde_smu_spares,setup_slack_ns,0.06708
gironde_smu_spares,synth_cells,19621
gironde_smu_spares,timed_endpoints,29685
gironde_smu_spares,wire_length_um,203893
gironde_smu_spares_eco3,bench_fragments_per_cycle,4
gironde_smu_spares_eco3,bench_hit_latency_max_cycles,10
gironde_smu_spares_eco3,bench_lanes,3
gironde_smu_spares_eco3,bench_lookups_per_cycle,3
gironde_smu_spares_eco3,bench_power_end_ns,1295
gironde_smu_spares_eco3,bench_power_start_ns,271
gironde_smu_spares_eco3,cell_area_um2,4298.9
gironde_smu_spares_eco3,core_area_um2,17739.9
gironde_smu_spares_eco3,die_area_um2,18943.4
gironde_smu_spares_eco3,eco_cells_changed,162
gironde_smu_spares_eco3,excepted_endpoints,916
gironde_smu_spares_eco3,exceptions,5
gironde_smu_spares_eco3,hold_slack_ns,0.00947
gironde_smu_spares_eco3,lookups_per_lane_cycle,1
gironde_smu_spares_eco3,max_delays_ns,1
gironde_smu_spares_eco3,period_ns,1
gironde_smu_spares_eco3,power_mw,71.3386
gironde_smu_spares_eco3,setup_slack_ns,0.067048
gironde_smu_spares_eco3,synth_cells,19683
gironde_smu_spares_eco3,timed_endpoints,29977
gironde_smu_spares_eco3,wire_length_um,205932
