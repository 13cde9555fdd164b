name,figure,value
hinterland_lwr,bench_deconv_depth_cycles,28
hinterland_lwr,bench_record_cycles,16368
hinterland_lwr,bench_start_chip_cycles,2
hinterland_lwr,bench_start_chip_spread_cycles,0
hinterland_lwr,cell_area_um2,624696
hinterland_lwr,core_area_um2,3.7069e+06
hinterland_lwr,die_area_um2,3.79258e+06
hinterland_lwr,die_aspect_ratio,1.49757
hinterland_lwr,excepted_endpoints,8
hinterland_lwr,exceptions,6
hinterland_lwr,hold_slack_ns,0.107308
hinterland_lwr,max_delays_ns,5
hinterland_lwr,period_ns,5
hinterland_lwr,power_mw,35.4314
hinterland_lwr,setup_slack_ns,0.862054
hinterland_lwr,start_chip_spread_over_runs_cycles,0
hinterland_lwr,synth_cells,36150
hinterland_lwr,timed_endpoints,14766
hinterland_lwr,wire_length_um,1.93056e+06
hinterland_lwr_1_1,bench_deconv_depth_cycles,28
hinterland_lwr_1_1,bench_record_cycles,16368
hinterland_lwr_1_1,bench_start_chip_cycles,2
hinterland_lwr_1_1,bench_start_chip_spread_cycles,0
hinterland_lwr_1_1,cell_area_um2,639110
hinterland_lwr_1_1,core_area_um2,3.7069e+06
hinterland_lwr_1_1,die_area_um2,3.79258e+06
hinterland_lwr_1_1,die_aspect_ratio,1.49757
hinterland_lwr_1_1,excepted_endpoints,8
hinterland_lwr_1_1,exceptions,6
hinterland_lwr_1_1,hold_slack_ns,0.067937
hinterland_lwr_1_1,max_delays_ns,5
hinterland_lwr_1_1,period_ns,5
hinterland_lwr_1_1,power_mw,31.3918
hinterland_lwr_1_1,setup_slack_ns,0.225109
hinterland_lwr_1_1,start_chip_spread_over_runs_cycles,0
hinterland_lwr_1_1,synth_cells,38904
hinterland_lwr_1_1,timed_endpoints,14612
hinterland_lwr_1_1,wire_length_um,2.11309e+06
