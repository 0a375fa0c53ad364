name,figure,value
meadowfoam,bench_color_window_to_rgb_clocks,11
meadowfoam,bench_excess_latency_clocks,31
meadowfoam,bench_pixels_per_clock,2
meadowfoam,cell_area_um2,1.1058e+06
meadowfoam,core_area_um2,4.60033e+06
meadowfoam,die_area_um2,4.70692e+06
meadowfoam,die_aspect_ratio,1.40367
meadowfoam,excepted_endpoints,577
meadowfoam,exceptions,13
meadowfoam,hold_slack_ns,0.050753
meadowfoam,max_delays_ns,8.695
meadowfoam,period_ns,8.695
meadowfoam,power_mw,148.165
meadowfoam,setup_slack_ns,0.348616
meadowfoam,synth_cells,54256
meadowfoam,timed_endpoints,81663
meadowfoam,wire_length_um,4.37549e+06
