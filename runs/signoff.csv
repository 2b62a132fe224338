name,figure,value
solver_tile,bench_block_cycles,17
solver_tile,bench_cg_iteration_cycles,3165
solver_tile,bench_lanes,2
solver_tile,block_lane_cycles,34
solver_tile,cell_area_um2,10805
solver_tile,core_area_um2,26502.4
solver_tile,die_area_um2,26565
solver_tile,excepted_endpoints,0
solver_tile,exceptions,1
solver_tile,hold_slack_ns,-0.022056
solver_tile,period_ns,1.176
solver_tile,power_mw,59.0371
solver_tile,setup_slack_ns,-0.543817
solver_tile,synth_cells,73932
solver_tile,timed_endpoints,52442
solver_tile,wire_length_um,659680
