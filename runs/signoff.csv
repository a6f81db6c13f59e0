name,figure,value
grid_filter,bench_candidates_per_cell,5.06
grid_filter,bench_converge_one_cycles,2112
grid_filter,bench_fabric_held_beats,0
grid_filter,bench_front_supertile_cycles,1845
grid_filter,bench_paced_supertile_cycles,1600
grid_filter,bench_skewed_cycles,2240
grid_filter,bench_supertile_cycles,1600
grid_filter,cell_area_um2,6525.24
grid_filter,core_area_um2,181262
grid_filter,die_area_um2,183218
grid_filter,excepted_endpoints,344
grid_filter,exceptions,10
grid_filter,hold_slack_ns,0.005148
grid_filter,max_delays_ns,0.8333
grid_filter,period_ns,0.8333
grid_filter,power_mw,555.571
grid_filter,setup_slack_ns,0.020935
grid_filter,synth_cells,27182
grid_filter,timed_endpoints,44708
grid_filter,wire_length_um,467834
grid_filter_b0,bench_candidates_per_cell,5.06
grid_filter_b0,bench_converge_one_cycles,2112
grid_filter_b0,bench_fabric_held_beats,0
grid_filter_b0,bench_front_supertile_cycles,1845
grid_filter_b0,bench_paced_supertile_cycles,1600
grid_filter_b0,bench_skewed_cycles,2240
grid_filter_b0,bench_supertile_cycles,1600
grid_filter_b0,cell_area_um2,6525.24
grid_filter_b0,core_area_um2,181262
grid_filter_b0,die_area_um2,183218
grid_filter_b0,excepted_endpoints,344
grid_filter_b0,exceptions,10
grid_filter_b0,hold_slack_ns,0.005148
grid_filter_b0,max_delays_ns,0.8333
grid_filter_b0,period_ns,0.8333
grid_filter_b0,power_mw,555.639
grid_filter_b0,setup_slack_ns,0.020464
grid_filter_b0,synth_cells,27646
grid_filter_b0,timed_endpoints,44708
grid_filter_b0,wire_length_um,468507
grid_tile,bench_candidates_per_cell,5.06
grid_tile,bench_converge_one_cycles,2112
grid_tile,bench_fabric_held_beats,0
grid_tile,bench_front_supertile_cycles,1845
grid_tile,bench_paced_supertile_cycles,1600
grid_tile,bench_skewed_cycles,2240
grid_tile,bench_supertile_cycles,1600
grid_tile,cell_area_um2,15866
grid_tile,core_area_um2,38624.5
grid_tile,die_area_um2,39025.3
grid_tile,excepted_endpoints,0
grid_tile,exceptions,4
grid_tile,hold_slack_ns,0.013256
grid_tile,period_ns,0.8333
grid_tile,power_mw,126.177
grid_tile,setup_slack_ns,0.020158
grid_tile,synth_cells,72845
grid_tile,timed_endpoints,107358
grid_tile,wire_length_um,745377
grid_tile_b0,bench_candidates_per_cell,5.06
grid_tile_b0,bench_converge_one_cycles,2112
grid_tile_b0,bench_fabric_held_beats,0
grid_tile_b0,bench_front_supertile_cycles,1845
grid_tile_b0,bench_paced_supertile_cycles,1600
grid_tile_b0,bench_skewed_cycles,2240
grid_tile_b0,bench_supertile_cycles,1600
grid_tile_b0,cell_area_um2,15866
grid_tile_b0,core_area_um2,38624.5
grid_tile_b0,die_area_um2,39025.3
grid_tile_b0,excepted_endpoints,0
grid_tile_b0,exceptions,4
grid_tile_b0,hold_slack_ns,0.013256
grid_tile_b0,period_ns,0.8333
grid_tile_b0,power_mw,126.194
grid_tile_b0,setup_slack_ns,0.020138
grid_tile_b0,synth_cells,73082
grid_tile_b0,timed_endpoints,107358
grid_tile_b0,wire_length_um,745906
