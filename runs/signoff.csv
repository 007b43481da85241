name,figure,value
pcc_frontend,bench_latency_cycles,21
pcc_frontend,bench_pixels_per_cycle,3.809
pcc_frontend,cell_area_um2,2531.38
pcc_frontend,core_area_um2,20976.9
pcc_frontend,die_area_um2,21312
pcc_frontend,excepted_endpoints,0
pcc_frontend,exceptions,2
pcc_frontend,hold_slack_ns,0.005439
pcc_frontend,period_ns,0.87
pcc_frontend,power_mw,28.7356
pcc_frontend,setup_slack_ns,0.005556
pcc_frontend,synth_cells,10604
pcc_frontend,timed_endpoints,17772
pcc_frontend,wire_length_um,236371
pcc_lane,bench_latency_cycles,21
pcc_lane,bench_pixels_per_cycle,3.809
pcc_lane,cell_area_um2,3345.82
pcc_lane,core_area_um2,8535.98
pcc_lane,die_area_um2,8800
pcc_lane,excepted_endpoints,0
pcc_lane,exceptions,2
pcc_lane,hold_slack_ns,0.011341
pcc_lane,period_ns,0.87
pcc_lane,power_mw,8.69421
pcc_lane,setup_slack_ns,0.014786
pcc_lane,synth_cells,18919
pcc_lane,timed_endpoints,16074
pcc_lane,wire_length_um,130051
pcc_top,bench_latency_cycles,21
pcc_top,bench_pixels_per_cycle,3.809
pcc_top,cell_area_um2,2250.35
pcc_top,core_area_um2,100595
pcc_top,die_area_um2,101400
pcc_top,excepted_endpoints,324
pcc_top,exceptions,22
pcc_top,hold_slack_ns,0.010002
pcc_top,max_delays_ns,10.87
pcc_top,period_ns,0.87
pcc_top,power_mw,65.1104
pcc_top,setup_slack_ns,0.025009
pcc_top,synth_cells,9067
pcc_top,timed_endpoints,14608
pcc_top,wire_length_um,117820
pcc_top_eco2,bench_latency_cycles,21
pcc_top_eco2,bench_pixels_per_cycle,3.809
pcc_top_eco2,cell_area_um2,2321.27
pcc_top_eco2,core_area_um2,100595
pcc_top_eco2,die_area_um2,101400
pcc_top_eco2,excepted_endpoints,324
pcc_top_eco2,exceptions,22
pcc_top_eco2,hold_slack_ns,0.0045
pcc_top_eco2,max_delays_ns,10.943
pcc_top_eco2,period_ns,0.943
pcc_top_eco2,power_mw,64.6415
pcc_top_eco2,setup_slack_ns,0.082537
pcc_top_eco2,synth_cells,9018
pcc_top_eco2,timed_endpoints,14576
pcc_top_eco2,wire_length_um,122820
