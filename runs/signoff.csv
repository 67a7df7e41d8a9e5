name,figure,value
pmr_tap,bench_line_loop_cycles,36
pmr_tap,bench_pixel_latency_cycles,13
pmr_tap,bench_pixels_in_per_cycle,8
pmr_tap,cell_area_um2,389682
pmr_tap,core_area_um2,1.25411e+06
pmr_tap,die_area_um2,1.27956e+06
pmr_tap,excepted_endpoints,6
pmr_tap,exceptions,5
pmr_tap,hold_slack_ns,0.082701
pmr_tap,max_delays_ns,4.35
pmr_tap,period_ns,8.695
pmr_tap,power_mw,32.3513
pmr_tap,setup_slack_ns,0.025398
pmr_tap,synth_cells,17922
pmr_tap,timed_endpoints,18453
pmr_tap,wire_length_um,1.59554e+06
pmr_top,bench_line_loop_cycles,36
pmr_top,bench_pixel_latency_cycles,13
pmr_top,bench_pixels_in_per_cycle,8
pmr_top,cell_area_um2,585061
pmr_top,core_area_um2,7.0419e+06
pmr_top,die_area_um2,7.0419e+06
pmr_top,excepted_endpoints,8
pmr_top,exceptions,6
pmr_top,hold_slack_ns,0.054192
pmr_top,max_delays_ns,21.74
pmr_top,period_ns,8.695
pmr_top,power_mw,148.395
pmr_top,setup_slack_ns,0.231615
pmr_top,synth_cells,29938
pmr_top,throughput_mpixel_s,920.069
pmr_top,timed_endpoints,27841
pmr_top,wire_length_um,2.58384e+06
pmr_top_v02,bench_line_loop_cycles,36
pmr_top_v02,bench_pixel_latency_cycles,13
pmr_top_v02,bench_pixels_in_per_cycle,8
pmr_top_v02,cell_area_um2,591538
pmr_top_v02,core_area_um2,7.0419e+06
pmr_top_v02,die_area_um2,7.0419e+06
pmr_top_v02,excepted_endpoints,8
pmr_top_v02,exceptions,7
pmr_top_v02,hold_slack_ns,0.054417
pmr_top_v02,max_delays_ns,21.74
pmr_top_v02,period_ns,8.695
pmr_top_v02,power_mw,149.834
pmr_top_v02,setup_slack_ns,0.206497
pmr_top_v02,synth_cells,29593
pmr_top_v02,throughput_mpixel_s,920.069
pmr_top_v02,timed_endpoints,24142
pmr_top_v02,wire_length_um,2.67758e+06
