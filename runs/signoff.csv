name,figure,value
ellsworth_cfa,bench_cycles,36676
ellsworth_cfa,bench_pixel_latency_cycles,16
ellsworth_cfa,bench_pixels_per_cycle,3
ellsworth_cfa,bench_table_cycles,1070
ellsworth_cfa,cell_area_um2,1.57135e+06
ellsworth_cfa,core_area_um2,3.31369e+06
ellsworth_cfa,die_area_um2,3.39474e+06
ellsworth_cfa,excepted_endpoints,1475
ellsworth_cfa,exceptions,16
ellsworth_cfa,hold_slack_ns,0.106086
ellsworth_cfa,max_delays_ns,7.5
ellsworth_cfa,period_ns,7.501
ellsworth_cfa,power_mw,97.7599
ellsworth_cfa,setup_slack_ns,0.185246
ellsworth_cfa,synth_cells,95597
ellsworth_cfa,timed_endpoints,45454
ellsworth_cfa,wire_length_um,5.29197e+06
ellsworth_cfa_x4,bench_cycles,31556
ellsworth_cfa_x4,bench_pixel_latency_cycles,16
ellsworth_cfa_x4,bench_pixels_per_cycle,4
ellsworth_cfa_x4,bench_table_cycles,1070
ellsworth_cfa_x4,cell_area_um2,1.93537e+06
ellsworth_cfa_x4,core_area_um2,3.8391e+06
ellsworth_cfa_x4,die_area_um2,3.9263e+06
ellsworth_cfa_x4,excepted_endpoints,1475
ellsworth_cfa_x4,exceptions,16
ellsworth_cfa_x4,hold_slack_ns,0.107514
ellsworth_cfa_x4,max_delays_ns,7.5
ellsworth_cfa_x4,period_ns,7.501
ellsworth_cfa_x4,power_mw,100.032
ellsworth_cfa_x4,setup_slack_ns,0.213061
ellsworth_cfa_x4,synth_cells,122304
ellsworth_cfa_x4,timed_endpoints,53842
ellsworth_cfa_x4,wire_length_um,6.43186e+06
