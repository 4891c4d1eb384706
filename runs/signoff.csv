name,figure,value
yardarm_dsb,bench_bist_cycles,5203
yardarm_dsb,bench_c2_window_end_ns,484867
yardarm_dsb,bench_c2_window_ingest_bytes_per_lane_min,986
yardarm_dsb,bench_c2_window_lane_cycles_per_byte,8.007
yardarm_dsb,bench_c2_window_start_ns,416223
yardarm_dsb,bench_drain_cycles,13186
yardarm_dsb,bench_stream_window_end_ns,518251
yardarm_dsb,bench_stream_window_ingest_bytes_per_lane_min,480
yardarm_dsb,bench_stream_window_lane_cycles_per_byte,8
yardarm_dsb,bench_stream_window_start_ns,484867
yardarm_dsb,cell_area_um2,1.89302e+06
yardarm_dsb,core_area_um2,7.92301e+06
yardarm_dsb,die_area_um2,8.08015e+06
yardarm_dsb,excepted_endpoints,39048
yardarm_dsb,exceptions,23
yardarm_dsb,hold_slack_ns,0.075914
yardarm_dsb,max_delays_ns,48.695
yardarm_dsb,period_ns,8.695
yardarm_dsb,power_mw,125.036
yardarm_dsb,setup_slack_ns,1.61372
yardarm_dsb,synth_cells,68070
yardarm_dsb,timed_endpoints,198394
yardarm_dsb,wire_length_um,6.93333e+06
yardarm_dsb_140,bench_bist_cycles,5257
yardarm_dsb_140,bench_c2_window_end_ns,398284
yardarm_dsb_140,bench_c2_window_ingest_bytes_per_lane_min,983
yardarm_dsb_140,bench_c2_window_lane_cycles_per_byte,8.004
yardarm_dsb_140,bench_c2_window_start_ns,342103
yardarm_dsb_140,bench_drain_cycles,13186
yardarm_dsb_140,bench_stream_window_end_ns,425702
yardarm_dsb_140,bench_stream_window_ingest_bytes_per_lane_min,480
yardarm_dsb_140,bench_stream_window_lane_cycles_per_byte,8
yardarm_dsb_140,bench_stream_window_start_ns,398284
yardarm_dsb_140,cell_area_um2,1.89302e+06
yardarm_dsb_140,core_area_um2,7.92301e+06
yardarm_dsb_140,die_area_um2,8.08015e+06
yardarm_dsb_140,excepted_endpoints,39048
yardarm_dsb_140,exceptions,23
yardarm_dsb_140,hold_slack_ns,0.075914
yardarm_dsb_140,max_delays_ns,47.142
yardarm_dsb_140,period_ns,7.142
yardarm_dsb_140,power_mw,152.2
yardarm_dsb_140,setup_slack_ns,0.060716
yardarm_dsb_140,synth_cells,68070
yardarm_dsb_140,timed_endpoints,198394
yardarm_dsb_140,wire_length_um,6.93333e+06
yardarm_dsb_eco,bench_bist_cycles,5203
yardarm_dsb_eco,bench_c2_window_end_ns,484867
yardarm_dsb_eco,bench_c2_window_ingest_bytes_per_lane_min,986
yardarm_dsb_eco,bench_c2_window_lane_cycles_per_byte,8.007
yardarm_dsb_eco,bench_c2_window_start_ns,416223
yardarm_dsb_eco,bench_drain_cycles,13186
yardarm_dsb_eco,bench_stream_window_end_ns,518251
yardarm_dsb_eco,bench_stream_window_ingest_bytes_per_lane_min,480
yardarm_dsb_eco,bench_stream_window_lane_cycles_per_byte,8
yardarm_dsb_eco,bench_stream_window_start_ns,484867
yardarm_dsb_eco,cell_area_um2,1.87381e+06
yardarm_dsb_eco,core_area_um2,7.92301e+06
yardarm_dsb_eco,die_area_um2,8.08015e+06
yardarm_dsb_eco,excepted_endpoints,38852
yardarm_dsb_eco,exceptions,23
yardarm_dsb_eco,hold_slack_ns,0.044141
yardarm_dsb_eco,max_delays_ns,48.695
yardarm_dsb_eco,period_ns,8.695
yardarm_dsb_eco,power_mw,120.856
yardarm_dsb_eco,setup_slack_ns,1.21835
yardarm_dsb_eco,synth_cells,68432
yardarm_dsb_eco,timed_endpoints,198400
yardarm_dsb_eco,wire_length_um,6.98663e+06
