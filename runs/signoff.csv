name,figure,value
kgre_tile,bench_cycles,162612
kgre_tile,bench_tile_initiation_interval,254
kgre_tile,bench_workload_end_ns,153344
kgre_tile,bench_workload_start_ns,16
kgre_tile,cell_area_um2,4481.05
kgre_tile,core_area_um2,6941.01
kgre_tile,die_area_um2,7384.25
kgre_tile,excepted_endpoints,0
kgre_tile,exceptions,2
kgre_tile,hold_slack_ns,0.008394
kgre_tile,period_ns,0.943
kgre_tile,power_mw,6.40611
kgre_tile,setup_slack_ns,0.063349
kgre_tile,synth_cells,25260
kgre_tile,timed_endpoints,26786
kgre_tile,wire_length_um,155369
kgre_tile_1g10,bench_cycles,162612
kgre_tile_1g10,bench_tile_initiation_interval,254
kgre_tile_1g10,bench_workload_end_ns,153344
kgre_tile_1g10,bench_workload_start_ns,16
kgre_tile_1g10,cell_area_um2,4481.05
kgre_tile_1g10,core_area_um2,6941.01
kgre_tile_1g10,die_area_um2,7384.25
kgre_tile_1g10,excepted_endpoints,0
kgre_tile_1g10,exceptions,2
kgre_tile_1g10,hold_slack_ns,0.008394
kgre_tile_1g10,period_ns,0.909
kgre_tile_1g10,power_mw,6.64485
kgre_tile_1g10,setup_slack_ns,0.029349
kgre_tile_1g10,synth_cells,25260
kgre_tile_1g10,timed_endpoints,26786
kgre_tile_1g10,wire_length_um,155369
kgre_top,bench_cycles,78412
kgre_top,bench_group_interval_cycles,15.901
kgre_top,bench_tiles,16
kgre_top,bench_workload_end_ns,73841.4
kgre_top,bench_workload_start_ns,63949.8
kgre_top,cell_area_um2,6629.48
kgre_top,core_area_um2,202793
kgre_top,die_area_um2,204875
kgre_top,excepted_endpoints,27357
kgre_top,exceptions,20
kgre_top,group_interval_x_tiles,254.416
kgre_top,hold_slack_ns,0.009205
kgre_top,max_delays_ns,13.443
kgre_top,period_ns,0.943
kgre_top,power_mw,140.386
kgre_top,setup_slack_ns,0.051884
kgre_top,synth_cells,31333
kgre_top,timed_endpoints,50665
kgre_top,wire_length_um,709556
kgre_top_1g10,bench_cycles,78412
kgre_top_1g10,bench_group_interval_cycles,15.901
kgre_top_1g10,bench_tiles,16
kgre_top_1g10,bench_workload_end_ns,73841.4
kgre_top_1g10,bench_workload_start_ns,63949.8
kgre_top_1g10,cell_area_um2,6629.48
kgre_top_1g10,core_area_um2,202793
kgre_top_1g10,die_area_um2,204875
kgre_top_1g10,excepted_endpoints,27357
kgre_top_1g10,exceptions,20
kgre_top_1g10,group_interval_x_tiles,254.416
kgre_top_1g10,hold_slack_ns,0.009205
kgre_top_1g10,max_delays_ns,14.352
kgre_top_1g10,period_ns,0.909
kgre_top_1g10,power_mw,145.139
kgre_top_1g10,setup_slack_ns,0.017884
kgre_top_1g10,synth_cells,31333
kgre_top_1g10,timed_endpoints,50665
kgre_top_1g10,wire_length_um,709556
