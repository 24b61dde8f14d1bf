name,figure,value
sift_fe,bench_bist_cycles,10443
sift_fe,bench_frame_cycles,1.38179e+06
sift_fe,bench_sensor_frame_cycles,1.55386e+06
sift_fe,cell_area_um2,1.45482e+06
sift_fe,core_area_um2,6.30793e+06
sift_fe,die_area_um2,6.47812e+06
sift_fe,excepted_endpoints,50334
sift_fe,exceptions,26
sift_fe,hold_slack_ns,0.027821
sift_fe,max_delays_ns,9.26
sift_fe,multicycles,3
sift_fe,period_ns,9.26
sift_fe,power_mw,103.653
sift_fe,setup_slack_ns,0.041501
sift_fe,synth_cells,67148
sift_fe,timed_endpoints,151846
sift_fe,wire_length_um,5.87595e+06
