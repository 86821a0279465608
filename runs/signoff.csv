name,figure,value
edv_tile,bench_cells_per_cycle,6676.5
edv_tile,bench_cells_per_tile_cycle,513.6
edv_tile,bench_cycles,6428
edv_tile,cell_area_um2,5604.39
edv_tile,core_area_um2,8269.31
edv_tile,die_area_um2,8626.69
edv_tile,excepted_endpoints,0
edv_tile,exceptions,1
edv_tile,hold_slack_ns,0.004934
edv_tile,period_ns,0.938
edv_tile,power_mw,19.5697
edv_tile,setup_slack_ns,0.048817
edv_tile,synth_cells,29186
edv_tile,timed_endpoints,39114
edv_tile,wire_length_um,211601
