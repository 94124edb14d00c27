name,figure,value
md_lane,bench_cycles_per_mb,1218
md_lane,bench_recon_gap_cycles,26
md_lane,cell_area_um2,16952.6
md_lane,core_area_um2,33287.2
md_lane,die_area_um2,34914.6
md_lane,excepted_endpoints,6262
md_lane,exceptions,11
md_lane,hold_slack_ns,0.007813
md_lane,max_delays_ns,13
md_lane,period_ns,1
md_lane,power_mw,66.6759
md_lane,setup_slack_ns,0.022747
md_lane,synth_cells,81112
md_lane,timed_endpoints,103096
md_lane,wire_length_um,617315
md_lane_compact,bench_cycles_per_mb,1218
md_lane_compact,bench_recon_gap_cycles,26
md_lane_compact,cell_area_um2,16713.9
md_lane_compact,core_area_um2,27923.6
md_lane_compact,die_area_um2,29416.6
md_lane_compact,excepted_endpoints,6262
md_lane_compact,exceptions,11
md_lane_compact,hold_slack_ns,0.008278
md_lane_compact,max_delays_ns,13
md_lane_compact,period_ns,1
md_lane_compact,power_mw,67.0694
md_lane_compact,setup_slack_ns,0.029008
md_lane_compact,synth_cells,80917
md_lane_compact,timed_endpoints,103100
md_lane_compact,wire_length_um,585478
md_lane_eco1,bench_cycles_per_mb,1218
md_lane_eco1,bench_recon_gap_cycles,26
md_lane_eco1,cell_area_um2,17079
md_lane_eco1,core_area_um2,33287.2
md_lane_eco1,die_area_um2,34914.6
md_lane_eco1,excepted_endpoints,6262
md_lane_eco1,exceptions,11
md_lane_eco1,hold_slack_ns,0.007247
md_lane_eco1,max_delays_ns,13
md_lane_eco1,period_ns,1
md_lane_eco1,power_mw,66.7648
md_lane_eco1,setup_slack_ns,0.026255
md_lane_eco1,synth_cells,81185
md_lane_eco1,timed_endpoints,103100
md_lane_eco1,wire_length_um,618137
md_lane_lp,bench_cycles_per_mb,1218
md_lane_lp,bench_recon_gap_cycles,26
md_lane_lp,cell_area_um2,16738.3
md_lane_lp,core_area_um2,27923.6
md_lane_lp,die_area_um2,29416.6
md_lane_lp,excepted_endpoints,6320
md_lane_lp,exceptions,11
md_lane_lp,hold_slack_ns,0.007743
md_lane_lp,max_delays_ns,13
md_lane_lp,period_ns,1
md_lane_lp,power_mw,40.6122
md_lane_lp,setup_slack_ns,0.020004
md_lane_lp,synth_cells,80131
md_lane_lp,timed_endpoints,103270
md_lane_lp,wire_length_um,578137
