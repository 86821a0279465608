name,figure,value
edv_cluster,bench_cells_per_cycle,6691
edv_cluster,bench_cells_per_tile_cycle,514.7
edv_cluster,bench_cycles,6279
edv_cluster,bench_drained_cells_per_tile_cycle,509.8
edv_cluster,cell_area_um2,9258.53
edv_cluster,core_area_um2,191072
edv_cluster,die_area_um2,193408
edv_cluster,excepted_endpoints,1680
edv_cluster,exceptions,15
edv_cluster,hold_slack_ns,-0.004403
edv_cluster,max_delays_ns,0.938
edv_cluster,period_ns,0.938
edv_cluster,power_mw,336.42
edv_cluster,setup_slack_ns,-0.07147
edv_cluster,synth_cells,38436
edv_cluster,timed_endpoints,60784
edv_cluster,wire_length_um,1.36698e+06
edv_tile,bench_cells_per_cycle,6691
edv_tile,bench_cells_per_tile_cycle,514.7
edv_tile,bench_cycles,6279
edv_tile,cell_area_um2,5590.57
edv_tile,core_area_um2,8269.31
edv_tile,die_area_um2,8626.69
edv_tile,excepted_endpoints,0
edv_tile,exceptions,1
edv_tile,hold_slack_ns,0.004733
edv_tile,period_ns,0.938
edv_tile,power_mw,20.1445
edv_tile,setup_slack_ns,0.052528
edv_tile,synth_cells,29186
edv_tile,timed_endpoints,39920
edv_tile,wire_length_um,216910
