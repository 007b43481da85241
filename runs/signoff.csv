name,figure,value
pcc_frontend,bench_latency_cycles,21
pcc_frontend,bench_pixels_per_cycle,3.809
pcc_frontend,cell_area_um2,2518.17
pcc_frontend,core_area_um2,20976.9
pcc_frontend,die_area_um2,21312
pcc_frontend,excepted_endpoints,0
pcc_frontend,exceptions,2
pcc_frontend,hold_slack_ns,0.00728
pcc_frontend,period_ns,0.943
pcc_frontend,power_mw,50.07
pcc_frontend,setup_slack_ns,0.007962
pcc_frontend,synth_cells,10237
pcc_frontend,timed_endpoints,17616
pcc_frontend,wire_length_um,221851
pcc_lane,bench_latency_cycles,21
pcc_lane,bench_pixels_per_cycle,3.809
pcc_lane,cell_area_um2,3130.88
pcc_lane,core_area_um2,8535.98
pcc_lane,die_area_um2,8800
pcc_lane,excepted_endpoints,0
pcc_lane,exceptions,2
pcc_lane,hold_slack_ns,0.005482
pcc_lane,period_ns,0.943
pcc_lane,power_mw,14.0362
pcc_lane,setup_slack_ns,0.008714
pcc_lane,synth_cells,17770
pcc_lane,timed_endpoints,15220
pcc_lane,wire_length_um,128841
pcc_top,bench_latency_cycles,21
pcc_top,bench_pixels_per_cycle,3.809
pcc_top,cell_area_um2,2269.35
pcc_top,core_area_um2,100595
pcc_top,die_area_um2,101400
pcc_top,excepted_endpoints,324
pcc_top,exceptions,22
pcc_top,hold_slack_ns,0.00651
pcc_top,max_delays_ns,10.943
pcc_top,period_ns,0.943
pcc_top,power_mw,107.679
pcc_top,setup_slack_ns,0.08762
pcc_top,synth_cells,8830
pcc_top,timed_endpoints,14446
pcc_top,wire_length_um,118302
