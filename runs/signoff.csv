name,figure,value
ellsworth_cfa,bench_cycles,36676
ellsworth_cfa,bench_pixel_latency_cycles,16
ellsworth_cfa,bench_pixels_per_cycle,3
ellsworth_cfa,bench_table_cycles,1070
ellsworth_cfa,cell_area_um2,1.52027e+06
ellsworth_cfa,core_area_um2,3.31369e+06
ellsworth_cfa,die_area_um2,3.39474e+06
ellsworth_cfa,excepted_endpoints,1469
ellsworth_cfa,exceptions,16
ellsworth_cfa,hold_slack_ns,0.108368
ellsworth_cfa,max_delays_ns,7.5
ellsworth_cfa,period_ns,7.501
ellsworth_cfa,power_mw,129.887
ellsworth_cfa,setup_slack_ns,0.271108
ellsworth_cfa,synth_cells,94809
ellsworth_cfa,timed_endpoints,43958
ellsworth_cfa,wire_length_um,5.16786e+06
