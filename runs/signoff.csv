name,figure,value
rizhao_rx,bench_pixels_per_cycle,8
rizhao_rx,cell_area_um2,376922
rizhao_rx,core_area_um2,1.13956e+07
rizhao_rx,die_area_um2,1.15533e+07
rizhao_rx,excepted_endpoints,54
rizhao_rx,exceptions,6
rizhao_rx,hold_slack_ns,0.086369
rizhao_rx,max_delays_ns,6
rizhao_rx,period_ns,8.333
rizhao_rx,power_mw,132.346
rizhao_rx,setup_slack_ns,0.284587
rizhao_rx,synth_cells,11889
rizhao_rx,timed_endpoints,22703
rizhao_rx,wire_length_um,4.98287e+06
rizhao_rx_eco1,bench_pixels_per_cycle,8
rizhao_rx_eco1,cell_area_um2,379340
rizhao_rx_eco1,core_area_um2,1.13956e+07
rizhao_rx_eco1,die_area_um2,1.15533e+07
rizhao_rx_eco1,excepted_endpoints,54
rizhao_rx_eco1,exceptions,6
rizhao_rx_eco1,hold_slack_ns,0.086369
rizhao_rx_eco1,max_delays_ns,6
rizhao_rx_eco1,period_ns,8.333
rizhao_rx_eco1,power_mw,132.403
rizhao_rx_eco1,setup_slack_ns,0.298063
rizhao_rx_eco1,synth_cells,11893
rizhao_rx_eco1,timed_endpoints,22759
rizhao_rx_eco1,wire_length_um,5.00215e+06
rizhao_rx_eco2,bench_pixels_per_cycle,8
rizhao_rx_eco2,cell_area_um2,379340
rizhao_rx_eco2,core_area_um2,1.13956e+07
rizhao_rx_eco2,die_area_um2,1.15533e+07
rizhao_rx_eco2,excepted_endpoints,54
rizhao_rx_eco2,exceptions,6
rizhao_rx_eco2,hold_slack_ns,0.086369
rizhao_rx_eco2,max_delays_ns,6
rizhao_rx_eco2,period_ns,8.333
rizhao_rx_eco2,power_mw,132.65
rizhao_rx_eco2,setup_slack_ns,0.298063
rizhao_rx_eco2,synth_cells,11893
rizhao_rx_eco2,timed_endpoints,22759
rizhao_rx_eco2,wire_length_um,5.00215e+06
rizhao_rx_eco3,bench_pixels_per_cycle,8
rizhao_rx_eco3,cell_area_um2,379340
rizhao_rx_eco3,core_area_um2,1.13956e+07
rizhao_rx_eco3,die_area_um2,1.15533e+07
rizhao_rx_eco3,excepted_endpoints,54
rizhao_rx_eco3,exceptions,6
rizhao_rx_eco3,hold_slack_ns,0.086369
rizhao_rx_eco3,max_delays_ns,6
rizhao_rx_eco3,period_ns,8.333
rizhao_rx_eco3,power_mw,127.4
rizhao_rx_eco3,setup_slack_ns,0.298063
rizhao_rx_eco3,synth_cells,11893
rizhao_rx_eco3,timed_endpoints,22759
rizhao_rx_eco3,wire_length_um,5.00215e+06
rizhao_rx_eco4,bench_pixels_per_cycle,8
rizhao_rx_eco4,cell_area_um2,379340
rizhao_rx_eco4,core_area_um2,1.13956e+07
rizhao_rx_eco4,die_area_um2,1.15533e+07
rizhao_rx_eco4,excepted_endpoints,54
rizhao_rx_eco4,exceptions,6
rizhao_rx_eco4,hold_slack_ns,0.086369
rizhao_rx_eco4,max_delays_ns,6
rizhao_rx_eco4,period_ns,8.333
rizhao_rx_eco4,power_mw,128.029
rizhao_rx_eco4,setup_slack_ns,0.298063
rizhao_rx_eco4,synth_cells,11893
rizhao_rx_eco4,timed_endpoints,22759
rizhao_rx_eco4,wire_length_um,5.00215e+06
rizhao_rx_eco5,bench_pixels_per_cycle,8
rizhao_rx_eco5,cell_area_um2,379340
rizhao_rx_eco5,core_area_um2,1.13956e+07
rizhao_rx_eco5,die_area_um2,1.15533e+07
rizhao_rx_eco5,excepted_endpoints,54
rizhao_rx_eco5,exceptions,6
rizhao_rx_eco5,hold_slack_ns,0.086369
rizhao_rx_eco5,max_delays_ns,6
rizhao_rx_eco5,period_ns,8.333
rizhao_rx_eco5,power_mw,128.331
rizhao_rx_eco5,setup_slack_ns,0.298063
rizhao_rx_eco5,synth_cells,11893
rizhao_rx_eco5,timed_endpoints,22759
rizhao_rx_eco5,wire_length_um,5.00215e+06
rx_section,bench_pixels_per_cycle,8
rx_section,cell_area_um2,478960
rx_section,core_area_um2,786201
rx_section,die_area_um2,810601
rx_section,excepted_endpoints,286
rx_section,exceptions,11
rx_section,hold_slack_ns,0.103953
rx_section,max_delays_ns,10
rx_section,period_ns,8.333
rx_section,power_mw,23.3207
rx_section,setup_slack_ns,0.562492
rx_section,synth_cells,16820
rx_section,timed_endpoints,35566
rx_section,wire_length_um,1.00694e+06
rx_section_eco2,bench_pixels_per_cycle,8
rx_section_eco2,cell_area_um2,485221
rx_section_eco2,core_area_um2,786201
rx_section_eco2,die_area_um2,810601
rx_section_eco2,excepted_endpoints,286
rx_section_eco2,exceptions,11
rx_section_eco2,hold_slack_ns,0.104095
rx_section_eco2,max_delays_ns,10
rx_section_eco2,period_ns,8.333
rx_section_eco2,power_mw,23.3849
rx_section_eco2,setup_slack_ns,0.533591
rx_section_eco2,synth_cells,16869
rx_section_eco2,timed_endpoints,35573
rx_section_eco2,wire_length_um,1.02217e+06
rx_section_eco3,bench_pixels_per_cycle,8
rx_section_eco3,cell_area_um2,489126
rx_section_eco3,core_area_um2,786201
rx_section_eco3,die_area_um2,810601
rx_section_eco3,excepted_endpoints,286
rx_section_eco3,exceptions,11
rx_section_eco3,hold_slack_ns,0.103464
rx_section_eco3,max_delays_ns,10
rx_section_eco3,period_ns,8.333
rx_section_eco3,power_mw,22.9924
rx_section_eco3,setup_slack_ns,0.344385
rx_section_eco3,synth_cells,17099
rx_section_eco3,timed_endpoints,35769
rx_section_eco3,wire_length_um,1.05918e+06
rx_section_eco4,bench_pixels_per_cycle,8
rx_section_eco4,cell_area_um2,491497
rx_section_eco4,core_area_um2,786201
rx_section_eco4,die_area_um2,810601
rx_section_eco4,excepted_endpoints,286
rx_section_eco4,exceptions,11
rx_section_eco4,hold_slack_ns,0.100173
rx_section_eco4,max_delays_ns,10
rx_section_eco4,period_ns,8.333
rx_section_eco4,power_mw,23.1497
rx_section_eco4,setup_slack_ns,0.34793
rx_section_eco4,synth_cells,17314
rx_section_eco4,timed_endpoints,35832
rx_section_eco4,wire_length_um,1.07433e+06
rx_section_eco5,bench_pixels_per_cycle,8
rx_section_eco5,cell_area_um2,493188
rx_section_eco5,core_area_um2,786201
rx_section_eco5,die_area_um2,810601
rx_section_eco5,excepted_endpoints,286
rx_section_eco5,exceptions,11
rx_section_eco5,hold_slack_ns,0.099531
rx_section_eco5,max_delays_ns,10
rx_section_eco5,period_ns,8.333
rx_section_eco5,power_mw,23.2249
rx_section_eco5,setup_slack_ns,0.307754
rx_section_eco5,synth_cells,17336
rx_section_eco5,timed_endpoints,35832
rx_section_eco5,wire_length_um,1.09161e+06
