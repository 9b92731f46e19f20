name,figure,value
icp_tile,bench_cycles_per_correspondence,11.043
icp_tile,bench_solve_cycles,3450
icp_tile,cell_area_um2,4203.18
icp_tile,core_area_um2,14010.8
icp_tile,die_area_um2,14206.8
icp_tile,excepted_endpoints,0
icp_tile,exceptions,4
icp_tile,hold_slack_ns,0.007671
icp_tile,period_ns,1.111
icp_tile,power_mw,61.7267
icp_tile,setup_slack_ns,0.001308
icp_tile,synth_cells,23840
icp_tile,timed_endpoints,14048
icp_tile,wire_length_um,207300
icp_top,bench_cycles_per_correspondence,11.043
icp_top,bench_solve_cycles,3450
icp_top,cell_area_um2,8651.01
icp_top,core_area_um2,89166.1
icp_top,die_area_um2,89862.3
icp_top,excepted_endpoints,22
icp_top,exceptions,6
icp_top,hold_slack_ns,0.005275
icp_top,max_delays_ns,1.111
icp_top,period_ns,1.111
icp_top,power_mw,290.013
icp_top,setup_slack_ns,0.008963
icp_top,synth_cells,49716
icp_top,timed_endpoints,37321
icp_top,wire_length_um,625916
