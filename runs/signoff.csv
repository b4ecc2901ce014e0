name,figure,value
dcc_lane,bench_tile_cycles,4
dcc_lane,cell_area_um2,7377.03
dcc_lane,core_area_um2,17868.5
dcc_lane,die_area_um2,18225.1
dcc_lane,excepted_endpoints,0
dcc_lane,exceptions,3
dcc_lane,hold_slack_ns,0.005153
dcc_lane,period_ns,0.98
dcc_lane,power_mw,49.0984
dcc_lane,setup_slack_ns,0.040861
dcc_lane,synth_cells,42289
dcc_lane,timed_endpoints,41444
dcc_lane,wire_length_um,512723
dcc_lane_1g06,bench_tile_cycles,4
dcc_lane_1g06,cell_area_um2,7379.84
dcc_lane_1g06,core_area_um2,17868.5
dcc_lane_1g06,die_area_um2,18225.1
dcc_lane_1g06,excepted_endpoints,0
dcc_lane_1g06,exceptions,3
dcc_lane_1g06,hold_slack_ns,0.005215
dcc_lane_1g06,period_ns,0.943
dcc_lane_1g06,power_mw,50.5848
dcc_lane_1g06,setup_slack_ns,0.010063
dcc_lane_1g06,synth_cells,42289
dcc_lane_1g06,timed_endpoints,41444
dcc_lane_1g06,wire_length_um,513018
dcc_top,bench_tile_cycles,4
dcc_top,cell_area_um2,10354
dcc_top,core_area_um2,242471
dcc_top,die_area_um2,247009
dcc_top,excepted_endpoints,2122
dcc_top,exceptions,11
dcc_top,hold_slack_ns,-0.03214
dcc_top,max_delays_ns,15.98
dcc_top,period_ns,0.98
dcc_top,power_mw,424.05
dcc_top,setup_slack_ns,-0.095602
dcc_top,synth_cells,33011
dcc_top,timed_endpoints,82549
dcc_top,wire_length_um,1.35895e+06
