name,figure,value
whimbrel_fcc,bench_cycles_per_block,256
whimbrel_fcc,cell_area_um2,1.28206e+06
whimbrel_fcc,core_area_um2,3.17984e+06
whimbrel_fcc,die_area_um2,3.38677e+06
whimbrel_fcc,excepted_endpoints,792
whimbrel_fcc,exceptions,36
whimbrel_fcc,hold_slack_ns,0.043554
whimbrel_fcc,max_delays_ns,7.272
whimbrel_fcc,period_ns,7.272
whimbrel_fcc,power_mw,108.955
whimbrel_fcc,setup_slack_ns,0.226824
whimbrel_fcc,synth_cells,58730
whimbrel_fcc,timed_endpoints,70565
whimbrel_fcc,wire_length_um,3.43165e+06
