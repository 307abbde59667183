name,figure,value
ellsworth_cfa,bench_cycles,36676
ellsworth_cfa,bench_pixel_latency_cycles,16
ellsworth_cfa,bench_pixels_per_cycle,3
ellsworth_cfa,bench_table_cycles,1070
ellsworth_cfa,cell_area_um2,1.56416e+06
ellsworth_cfa,core_area_um2,3.31369e+06
ellsworth_cfa,die_area_um2,3.39474e+06
ellsworth_cfa,excepted_endpoints,1472
ellsworth_cfa,exceptions,16
ellsworth_cfa,hold_slack_ns,0.106056
ellsworth_cfa,max_delays_ns,7.5
ellsworth_cfa,period_ns,7.501
ellsworth_cfa,power_mw,97.5691
ellsworth_cfa,setup_slack_ns,0.242785
ellsworth_cfa,synth_cells,96056
ellsworth_cfa,timed_endpoints,45430
ellsworth_cfa,wire_length_um,5.23221e+06
ellsworth_cfa_eco2,bench_cycles,36676
ellsworth_cfa_eco2,bench_pixel_latency_cycles,16
ellsworth_cfa_eco2,bench_pixels_per_cycle,3
ellsworth_cfa_eco2,bench_table_cycles,1070
ellsworth_cfa_eco2,cell_area_um2,1.56416e+06
ellsworth_cfa_eco2,core_area_um2,3.31369e+06
ellsworth_cfa_eco2,die_area_um2,3.39474e+06
ellsworth_cfa_eco2,excepted_endpoints,1472
ellsworth_cfa_eco2,exceptions,16
ellsworth_cfa_eco2,hold_slack_ns,0.106769
ellsworth_cfa_eco2,max_delays_ns,7.5
ellsworth_cfa_eco2,period_ns,7.501
ellsworth_cfa_eco2,power_mw,97.5831
ellsworth_cfa_eco2,setup_slack_ns,0.242785
ellsworth_cfa_eco2,synth_cells,95713
ellsworth_cfa_eco2,timed_endpoints,45430
ellsworth_cfa_eco2,wire_length_um,5.246e+06
ellsworth_cfa_x4,bench_cycles,31556
ellsworth_cfa_x4,bench_pixel_latency_cycles,16
ellsworth_cfa_x4,bench_pixels_per_cycle,4
ellsworth_cfa_x4,bench_table_cycles,1070
ellsworth_cfa_x4,cell_area_um2,1.93413e+06
ellsworth_cfa_x4,core_area_um2,3.8391e+06
ellsworth_cfa_x4,die_area_um2,3.9263e+06
ellsworth_cfa_x4,excepted_endpoints,1472
ellsworth_cfa_x4,exceptions,16
ellsworth_cfa_x4,hold_slack_ns,0.102274
ellsworth_cfa_x4,max_delays_ns,7.5
ellsworth_cfa_x4,period_ns,7.501
ellsworth_cfa_x4,power_mw,99.8571
ellsworth_cfa_x4,setup_slack_ns,0.264591
ellsworth_cfa_x4,synth_cells,122339
ellsworth_cfa_x4,timed_endpoints,53818
ellsworth_cfa_x4,wire_length_um,6.34356e+06
ellsworth_cfa_x4_eco2,bench_cycles,31556
ellsworth_cfa_x4_eco2,bench_pixel_latency_cycles,16
ellsworth_cfa_x4_eco2,bench_pixels_per_cycle,4
ellsworth_cfa_x4_eco2,bench_table_cycles,1070
ellsworth_cfa_x4_eco2,cell_area_um2,1.93413e+06
ellsworth_cfa_x4_eco2,core_area_um2,3.8391e+06
ellsworth_cfa_x4_eco2,die_area_um2,3.9263e+06
ellsworth_cfa_x4_eco2,excepted_endpoints,1472
ellsworth_cfa_x4_eco2,exceptions,16
ellsworth_cfa_x4_eco2,hold_slack_ns,0.102274
ellsworth_cfa_x4_eco2,max_delays_ns,7.5
ellsworth_cfa_x4_eco2,period_ns,7.501
ellsworth_cfa_x4_eco2,power_mw,99.8575
ellsworth_cfa_x4_eco2,setup_slack_ns,0.264591
ellsworth_cfa_x4_eco2,synth_cells,122460
ellsworth_cfa_x4_eco2,timed_endpoints,53818
ellsworth_cfa_x4_eco2,wire_length_um,6.34662e+06
