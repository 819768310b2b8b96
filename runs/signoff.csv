name,figure,value
rizhao_rx,bench_pixels_per_cycle,8
rizhao_rx,cell_area_um2,464724
rizhao_rx,core_area_um2,1.13956e+07
rizhao_rx,die_area_um2,1.15533e+07
rizhao_rx,excepted_endpoints,5742
rizhao_rx,exceptions,9
rizhao_rx,hold_slack_ns,0.063854
rizhao_rx,max_delays_ns,6
rizhao_rx,period_ns,8.333
rizhao_rx,power_mw,145.354
rizhao_rx,setup_slack_ns,0.225296
rizhao_rx,synth_cells,11935
rizhao_rx,timed_endpoints,19839
rizhao_rx,wire_length_um,5.31991e+06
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
