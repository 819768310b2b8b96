name,figure,value
rx_section,bench_pixels_per_cycle,8
rx_section,cell_area_um2,518719
rx_section,core_area_um2,786201
rx_section,die_area_um2,810601
rx_section,excepted_endpoints,10300
rx_section,exceptions,14
rx_section,hold_slack_ns,0.068497
rx_section,max_delays_ns,10
rx_section,period_ns,8.333
rx_section,power_mw,26.041
rx_section,setup_slack_ns,0.868922
rx_section,synth_cells,16658
rx_section,timed_endpoints,30423
rx_section,wire_length_um,1.04418e+06
