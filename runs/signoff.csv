name,figure,value
fbg_fiber,bench_grating_cycles,512
fbg_fiber,cell_area_um2,642668
fbg_fiber,core_area_um2,3.10375e+06
fbg_fiber,die_area_um2,3.14848e+06
fbg_fiber,excepted_endpoints,0
fbg_fiber,exceptions,7
fbg_fiber,hold_slack_ns,0.064232
fbg_fiber,period_ns,11.764
fbg_fiber,power_mw,26.9389
fbg_fiber,setup_slack_ns,1.2834
fbg_fiber,synth_cells,32209
fbg_fiber,timed_endpoints,20354
fbg_fiber,wire_length_um,2.28024e+06
fbg_fiber_eco,bench_grating_cycles,512
fbg_fiber_eco,cell_area_um2,642876
fbg_fiber_eco,core_area_um2,3.10375e+06
fbg_fiber_eco,die_area_um2,3.14848e+06
fbg_fiber_eco,eco_changed_cells,21
fbg_fiber_eco,excepted_endpoints,0
fbg_fiber_eco,exceptions,7
fbg_fiber_eco,hold_slack_ns,0.064216
fbg_fiber_eco,period_ns,11.764
fbg_fiber_eco,power_mw,26.9452
fbg_fiber_eco,setup_slack_ns,1.2834
fbg_fiber_eco,synth_cells,32253
fbg_fiber_eco,timed_endpoints,20359
fbg_fiber_eco,wire_length_um,2.28145e+06
fbg_top,bench_cycles,549102
fbg_top,cell_area_um2,631574
fbg_top,core_area_um2,1.74795e+07
fbg_top,die_area_um2,1.75857e+07
fbg_top,excepted_endpoints,8
fbg_top,exceptions,9
fbg_top,hold_slack_ns,0.088409
fbg_top,max_delays_ns,5
fbg_top,period_ns,11.764
fbg_top,power_mw,138.31
fbg_top,setup_slack_ns,0.25835
fbg_top,synth_cells,20924
fbg_top,timed_endpoints,22276
fbg_top,wire_length_um,7.0901e+06
fbg_top_eco,bench_cycles,549102
fbg_top_eco,cell_area_um2,631574
fbg_top_eco,core_area_um2,1.74795e+07
fbg_top_eco,die_area_um2,1.75857e+07
fbg_top_eco,excepted_endpoints,8
fbg_top_eco,exceptions,9
fbg_top_eco,hold_slack_ns,0.088409
fbg_top_eco,max_delays_ns,5
fbg_top_eco,period_ns,11.764
fbg_top_eco,power_mw,138.35
fbg_top_eco,setup_slack_ns,0.25835
fbg_top_eco,synth_cells,20924
fbg_top_eco,timed_endpoints,22276
fbg_top_eco,wire_length_um,7.0901e+06
