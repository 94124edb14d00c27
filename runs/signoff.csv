name,figure,value
md_lane,bench_cycles_per_mb,1218
md_lane,bench_recon_gap_cycles,26
md_lane,cell_area_um2,16943.6
md_lane,core_area_um2,33287.2
md_lane,die_area_um2,34914.6
md_lane,excepted_endpoints,4970
md_lane,exceptions,10
md_lane,hold_slack_ns,0.00757
md_lane,max_delays_ns,13
md_lane,period_ns,1
md_lane,power_mw,66.717
md_lane,setup_slack_ns,0.023448
md_lane,synth_cells,81358
md_lane,timed_endpoints,103088
md_lane,wire_length_um,616815
