name,figure,value
whimbrel_fcc,bench_cycles_per_block,256
whimbrel_fcc,cell_area_um2,1.22205e+06
whimbrel_fcc,core_area_um2,3.17984e+06
whimbrel_fcc,die_area_um2,3.38677e+06
whimbrel_fcc,excepted_endpoints,22088
whimbrel_fcc,exceptions,44
whimbrel_fcc,hold_slack_ns,0.068071
whimbrel_fcc,max_delays_ns,47.272
whimbrel_fcc,period_ns,7.272
whimbrel_fcc,power_mw,140.813
whimbrel_fcc,setup_slack_ns,0.498867
whimbrel_fcc,synth_cells,59430
whimbrel_fcc,timed_endpoints,70538
whimbrel_fcc,wire_length_um,3.31898e+06
