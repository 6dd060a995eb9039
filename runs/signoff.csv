name,figure,value
tile,bench_cycles,94289
tile,bench_mac_lanes,8
tile,bench_pixel_cycles,288
tile,cell_area_um2,8118.71
tile,core_area_um2,33434.9
tile,die_area_um2,35532
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.010701
tile,period_ns,0.9259
tile,pixel_lane_cycles,2304
tile,power_mw,65.0018
tile,setup_slack_ns,0.026042
tile,synth_cells,47937
tile,timed_endpoints,29010
tile,wire_length_um,527388
tile_eco,bench_cycles,94289
tile_eco,bench_mac_lanes,8
tile_eco,bench_pixel_cycles,288
tile_eco,cell_area_um2,8156.78
tile_eco,cells_added_pct,0.497537
tile_eco,cells_moved_pct,0.343693
tile_eco,core_area_um2,33434.9
tile_eco,die_area_um2,35532
tile_eco,excepted_endpoints,0
tile_eco,exceptions,1
tile_eco,hold_slack_ns,0.011234
tile_eco,period_ns,0.8889
tile_eco,pixel_lane_cycles,2304
tile_eco,power_mw,66.8686
tile_eco,setup_slack_ns,-0.00733
tile_eco,synth_cells,47937
tile_eco,timed_endpoints,29010
tile_eco,wire_length_um,527305
trunk,bench_cycles,157447
trunk,bench_mac_lanes,8
trunk,bench_pixel_cycles,288
trunk,cell_area_um2,5096.42
trunk,core_area_um2,344568
trunk,die_area_um2,347327
trunk,excepted_endpoints,12
trunk,exceptions,5
trunk,hold_slack_ns,0.013234
trunk,max_delays_ns,0.9
trunk,outline_aspect,1.9953
trunk,period_ns,0.9259
trunk,pixel_lane_cycles,2304
trunk,power_mw,537.707
trunk,setup_slack_ns,0.004992
trunk,synth_cells,27050
trunk,timed_endpoints,24334
trunk,wire_length_um,671322
trunk_eco,bench_cycles,157447
trunk_eco,bench_mac_lanes,8
trunk_eco,bench_pixel_cycles,288
trunk_eco,cell_area_um2,5107.36
trunk_eco,cells_added_pct,0.216098
trunk_eco,cells_moved_pct,0.0186751
trunk_eco,core_area_um2,344568
trunk_eco,die_area_um2,347327
trunk_eco,excepted_endpoints,12
trunk_eco,exceptions,5
trunk_eco,hold_slack_ns,0.013224
trunk_eco,max_delays_ns,0.9
trunk_eco,outline_aspect,1.9953
trunk_eco,period_ns,0.8889
trunk_eco,pixel_lane_cycles,2304
trunk_eco,power_mw,553.07
trunk_eco,setup_slack_ns,0.010501
trunk_eco,synth_cells,27050
trunk_eco,timed_endpoints,24334
trunk_eco,wire_length_um,672196
