name,figure,value
meadowfoam,bench_color_window_to_rgb_clocks,11
meadowfoam,bench_excess_latency_clocks,31
meadowfoam,bench_pixels_per_clock,2
meadowfoam,cell_area_um2,1.11898e+06
meadowfoam,core_area_um2,4.60033e+06
meadowfoam,die_area_um2,4.70692e+06
meadowfoam,die_aspect_ratio,1.40367
meadowfoam,excepted_endpoints,541
meadowfoam,exceptions,14
meadowfoam,hold_slack_ns,0.04956
meadowfoam,max_delays_ns,8.695
meadowfoam,period_ns,8.695
meadowfoam,power_mw,179.909
meadowfoam,setup_slack_ns,0.231062
meadowfoam,synth_cells,53887
meadowfoam,timed_endpoints,75414
meadowfoam,wire_length_um,4.32189e+06
