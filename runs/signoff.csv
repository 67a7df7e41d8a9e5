name,figure,value
pmr_tap,bench_line_loop_cycles,35
pmr_tap,bench_pixel_latency_cycles,13
pmr_tap,bench_pixels_in_per_cycle,8
pmr_tap,cell_area_um2,363963
pmr_tap,core_area_um2,1.25194e+06
pmr_tap,die_area_um2,1.27734e+06
pmr_tap,excepted_endpoints,4
pmr_tap,exceptions,6
pmr_tap,hold_slack_ns,0.010515
pmr_tap,max_delays_ns,4.35
pmr_tap,period_ns,8.695
pmr_tap,power_mw,31.6383
pmr_tap,setup_slack_ns,0.439551
pmr_tap,synth_cells,17891
pmr_tap,timed_endpoints,15949
pmr_tap,wire_length_um,1.48864e+06
