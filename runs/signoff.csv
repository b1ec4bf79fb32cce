name,figure,value
dtl_decode,bench_ds_read_latency,4
dtl_decode,bench_lane_pixels,8
dtl_decode,bench_plane_tile_cycles,32
dtl_decode,cell_area_um2,2124.45
dtl_decode,core_area_um2,9611.95
dtl_decode,die_area_um2,10045
dtl_decode,excepted_endpoints,0
dtl_decode,exceptions,2
dtl_decode,hold_slack_ns,0.007692
dtl_decode,period_ns,0.889
dtl_decode,power_mw,20.2273
dtl_decode,setup_slack_ns,0.056274
dtl_decode,synth_cells,11327
dtl_decode,timed_endpoints,11924
dtl_decode,wire_length_um,93583.2
dtl_decode_1250,bench_ds_read_latency,4
dtl_decode_1250,bench_lane_pixels,8
dtl_decode_1250,bench_plane_tile_cycles,32
dtl_decode_1250,cell_area_um2,2124.45
dtl_decode_1250,core_area_um2,9611.95
dtl_decode_1250,die_area_um2,10045
dtl_decode_1250,excepted_endpoints,0
dtl_decode_1250,exceptions,2
dtl_decode_1250,hold_slack_ns,0.007692
dtl_decode_1250,period_ns,0.8
dtl_decode_1250,power_mw,22.4519
dtl_decode_1250,setup_slack_ns,0.002304
dtl_decode_1250,synth_cells,11327
dtl_decode_1250,timed_endpoints,11924
dtl_decode_1250,wire_length_um,93583.2
dtl_lane,bench_ds_read_latency,4
dtl_lane,bench_lane_pixels,8
dtl_lane,bench_plane_tile_cycles,32
dtl_lane,cell_area_um2,3867.27
dtl_lane,core_area_um2,10905.2
dtl_lane,die_area_um2,11379.1
dtl_lane,excepted_endpoints,0
dtl_lane,exceptions,2
dtl_lane,hold_slack_ns,0.003684
dtl_lane,period_ns,0.889
dtl_lane,power_mw,38.7331
dtl_lane,setup_slack_ns,0.081804
dtl_lane,synth_cells,22987
dtl_lane,timed_endpoints,17860
dtl_lane,wire_length_um,151230
dtl_lane_1250,bench_ds_read_latency,4
dtl_lane_1250,bench_lane_pixels,8
dtl_lane_1250,bench_plane_tile_cycles,32
dtl_lane_1250,cell_area_um2,3867.27
dtl_lane_1250,core_area_um2,10905.2
dtl_lane_1250,die_area_um2,11379.1
dtl_lane_1250,excepted_endpoints,0
dtl_lane_1250,exceptions,2
dtl_lane_1250,hold_slack_ns,0.003684
dtl_lane_1250,period_ns,0.8
dtl_lane_1250,power_mw,43.0037
dtl_lane_1250,setup_slack_ns,0.037804
dtl_lane_1250,synth_cells,22987
dtl_lane_1250,timed_endpoints,17860
dtl_lane_1250,wire_length_um,151230
dtl_lane_guard,bench_ds_read_latency,4
dtl_lane_guard,bench_lane_pixels,8
dtl_lane_guard,bench_plane_tile_cycles,32
dtl_lane_guard,cell_area_um2,3867.27
dtl_lane_guard,core_area_um2,10905.2
dtl_lane_guard,die_area_um2,11379.1
dtl_lane_guard,eco_cells,0
dtl_lane_guard,excepted_endpoints,0
dtl_lane_guard,exceptions,2
dtl_lane_guard,hold_slack_ns,0.003686
dtl_lane_guard,period_ns,0.889
dtl_lane_guard,power_mw,38.7374
dtl_lane_guard,setup_slack_ns,0.080292
dtl_lane_guard,synth_cells,23121
dtl_lane_guard,timed_endpoints,17864
dtl_lane_guard,wire_length_um,151912
dtl_lane_guard_1250,bench_ds_read_latency,4
dtl_lane_guard_1250,bench_lane_pixels,8
dtl_lane_guard_1250,bench_plane_tile_cycles,32
dtl_lane_guard_1250,cell_area_um2,3867.27
dtl_lane_guard_1250,core_area_um2,10905.2
dtl_lane_guard_1250,die_area_um2,11379.1
dtl_lane_guard_1250,eco_cells,0
dtl_lane_guard_1250,excepted_endpoints,0
dtl_lane_guard_1250,exceptions,2
dtl_lane_guard_1250,hold_slack_ns,0.003686
dtl_lane_guard_1250,period_ns,0.8
dtl_lane_guard_1250,power_mw,43.0085
dtl_lane_guard_1250,setup_slack_ns,0.032454
dtl_lane_guard_1250,synth_cells,23121
dtl_lane_guard_1250,timed_endpoints,17864
dtl_lane_guard_1250,wire_length_um,151912
dtl_top,bench_ds_read_latency,4
dtl_top,bench_lane_pixels,8
dtl_top,bench_plane_tile_cycles,32
dtl_top,cell_area_um2,598.334
dtl_top,core_area_um2,91157.4
dtl_top,die_area_um2,91157.4
dtl_top,excepted_endpoints,8
dtl_top,exceptions,5
dtl_top,hold_slack_ns,0.008857
dtl_top,max_delays_ns,10.889
dtl_top,period_ns,0.889
dtl_top,plane_tile_pixel_cycles,256
dtl_top,power_mw,177.628
dtl_top,setup_slack_ns,0.082256
dtl_top,synth_cells,1551
dtl_top,timed_endpoints,5850
dtl_top,wire_length_um,68388.6
dtl_top_1250,bench_ds_read_latency,4
dtl_top_1250,bench_lane_pixels,8
dtl_top_1250,bench_plane_tile_cycles,32
dtl_top_1250,cell_area_um2,598.334
dtl_top_1250,core_area_um2,91157.4
dtl_top_1250,die_area_um2,91157.4
dtl_top_1250,excepted_endpoints,8
dtl_top_1250,exceptions,5
dtl_top_1250,hold_slack_ns,0.008857
dtl_top_1250,max_delays_ns,10.8
dtl_top_1250,period_ns,0.8
dtl_top_1250,plane_tile_pixel_cycles,256
dtl_top_1250,power_mw,197.207
dtl_top_1250,setup_slack_ns,-0.006744
dtl_top_1250,synth_cells,1551
dtl_top_1250,timed_endpoints,5850
dtl_top_1250,wire_length_um,68388.6
dtl_top_guard,bench_ds_read_latency,4
dtl_top_guard,bench_lane_pixels,8
dtl_top_guard,bench_plane_tile_cycles,32
dtl_top_guard,cell_area_um2,598.334
dtl_top_guard,core_area_um2,91157.4
dtl_top_guard,die_area_um2,91157.4
dtl_top_guard,excepted_endpoints,8
dtl_top_guard,exceptions,5
dtl_top_guard,hold_slack_ns,0.008857
dtl_top_guard,max_delays_ns,10.889
dtl_top_guard,period_ns,0.889
dtl_top_guard,plane_tile_pixel_cycles,256
dtl_top_guard,power_mw,177.649
dtl_top_guard,setup_slack_ns,0.082256
dtl_top_guard,synth_cells,1551
dtl_top_guard,timed_endpoints,5850
dtl_top_guard,wire_length_um,68388.6
dtl_top_guard_1250,bench_ds_read_latency,4
dtl_top_guard_1250,bench_lane_pixels,8
dtl_top_guard_1250,bench_plane_tile_cycles,32
dtl_top_guard_1250,cell_area_um2,598.334
dtl_top_guard_1250,core_area_um2,91157.4
dtl_top_guard_1250,die_area_um2,91157.4
dtl_top_guard_1250,excepted_endpoints,8
dtl_top_guard_1250,exceptions,5
dtl_top_guard_1250,hold_slack_ns,0.008857
dtl_top_guard_1250,max_delays_ns,10.8
dtl_top_guard_1250,period_ns,0.8
dtl_top_guard_1250,plane_tile_pixel_cycles,256
dtl_top_guard_1250,power_mw,197.231
dtl_top_guard_1250,setup_slack_ns,-0.006744
dtl_top_guard_1250,synth_cells,1551
dtl_top_guard_1250,timed_endpoints,5850
dtl_top_guard_1250,wire_length_um,68388.6
