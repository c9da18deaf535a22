name,figure,value
motion_estimator,bench_clear_latency_cycles,3
motion_estimator,bench_cycles,748263
motion_estimator,bench_frame_cycles,370019
motion_estimator,bench_frame_sync_clear_edges,2
motion_estimator,bench_held_records,5
motion_estimator,bench_north_reset_cycles,4
motion_estimator,bench_pan_deviation_sixteenths,2
motion_estimator,bench_reset_axil_first_access_cycles,5
motion_estimator,bench_reset_clk_first_beat_cycles,5
motion_estimator,bench_second_record_cycles,6334
motion_estimator,bench_steady_tile_cycles,6269
motion_estimator,bench_tile_cycles,6352
motion_estimator,bench_workload_end_ns,680052
motion_estimator,bench_workload_start_ns,26.4
motion_estimator,cell_area_um2,7742.52
motion_estimator,core_area_um2,54667.3
motion_estimator,die_area_um2,56142.7
motion_estimator,die_aspect,3
motion_estimator,excepted_endpoints,1524
motion_estimator,exceptions,16
motion_estimator,hold_slack_ns,0.007074
motion_estimator,max_delays_ns,7.727
motion_estimator,period_ns,0.909
motion_estimator,power_mw,95.6552
motion_estimator,setup_slack_ns,0.036477
motion_estimator,synth_cells,52695
motion_estimator,timed_endpoints,32466
motion_estimator,wire_length_um,513167
motion_estimator_eco1,bench_clear_latency_cycles,3
motion_estimator_eco1,bench_cycles,748263
motion_estimator_eco1,bench_frame_cycles,370019
motion_estimator_eco1,bench_frame_sync_clear_edges,2
motion_estimator_eco1,bench_held_records,5
motion_estimator_eco1,bench_north_reset_cycles,4
motion_estimator_eco1,bench_pan_deviation_sixteenths,2
motion_estimator_eco1,bench_reset_axil_first_access_cycles,5
motion_estimator_eco1,bench_reset_clk_first_beat_cycles,5
motion_estimator_eco1,bench_second_record_cycles,6334
motion_estimator_eco1,bench_steady_tile_cycles,6269
motion_estimator_eco1,bench_tile_cycles,6352
motion_estimator_eco1,bench_workload_end_ns,680052
motion_estimator_eco1,bench_workload_start_ns,26.4
motion_estimator_eco1,cell_area_um2,7713.1
motion_estimator_eco1,core_area_um2,54667.3
motion_estimator_eco1,die_area_um2,56142.7
motion_estimator_eco1,die_aspect,3
motion_estimator_eco1,excepted_endpoints,1522
motion_estimator_eco1,exceptions,16
motion_estimator_eco1,hold_slack_ns,0.006696
motion_estimator_eco1,max_delays_ns,7.727
motion_estimator_eco1,period_ns,0.909
motion_estimator_eco1,power_mw,95.6647
motion_estimator_eco1,setup_slack_ns,0.037536
motion_estimator_eco1,synth_cells,52631
motion_estimator_eco1,timed_endpoints,32462
motion_estimator_eco1,wire_length_um,516256
