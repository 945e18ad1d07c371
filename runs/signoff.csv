name,figure,value
ppmrx,bench_steady_end_ns,296718
ppmrx,bench_steady_start_ns,47166
ppmrx,bench_symbols_per_cycle,1.20023
ppmrx,cell_area_um2,529315
ppmrx,core_area_um2,4.91729e+06
ppmrx,die_area_um2,5.01351e+06
ppmrx,excepted_endpoints,840
ppmrx,exceptions,25
ppmrx,hold_slack_ns,0.034296
ppmrx,max_delays_ns,8
ppmrx,multicycles,3
ppmrx,period_ns,12
ppmrx,power_mw,105.894
ppmrx,setup_slack_ns,0.184963
ppmrx,synth_cells,33729
ppmrx,timed_endpoints,39404
ppmrx,wire_length_um,3.11293e+06
ppmrx_eco,bench_steady_end_ns,296718
ppmrx_eco,bench_steady_start_ns,47166
ppmrx_eco,bench_symbols_per_cycle,1.20023
ppmrx_eco,cell_area_um2,483825
ppmrx_eco,core_area_um2,4.91729e+06
ppmrx_eco,die_area_um2,5.01351e+06
ppmrx_eco,excepted_endpoints,820
ppmrx_eco,exceptions,23
ppmrx_eco,hold_slack_ns,0.07809
ppmrx_eco,max_delays_ns,8
ppmrx_eco,period_ns,12
ppmrx_eco,power_mw,101.81
ppmrx_eco,setup_slack_ns,0.353496
ppmrx_eco,synth_cells,30472
ppmrx_eco,timed_endpoints,37388
ppmrx_eco,wire_length_um,2.53643e+06
