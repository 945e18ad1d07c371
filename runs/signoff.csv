name,figure,value
ppmrx,bench_steady_end_ns,317514
ppmrx,bench_steady_start_ns,67962
ppmrx,bench_symbols_per_cycle,1.20023
ppmrx,cell_area_um2,442406
ppmrx,core_area_um2,5.55022e+06
ppmrx,die_area_um2,5.65162e+06
ppmrx,excepted_endpoints,820
ppmrx,exceptions,23
ppmrx,hold_slack_ns,0.108249
ppmrx,max_delays_ns,8
ppmrx,period_ns,12
ppmrx,power_mw,117.903
ppmrx,setup_slack_ns,2.31281
ppmrx,synth_cells,28217
ppmrx,timed_endpoints,34683
ppmrx,wire_length_um,2.18201e+06
