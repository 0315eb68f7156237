name,figure,value
srse_tile,bench_symbol_cycles,19812
srse_tile,cell_area_um2,14476.5
srse_tile,core_area_um2,82755.6
srse_tile,die_area_um2,82755.6
srse_tile,excepted_endpoints,12
srse_tile,exceptions,3
srse_tile,hold_slack_ns,0.004414
srse_tile,period_ns,0.8138
srse_tile,power_mw,243.275
srse_tile,setup_slack_ns,0.009122
srse_tile,synth_cells,78450
srse_tile,timed_endpoints,78510
srse_tile,wire_length_um,1.95077e+06
srse_top,bench_symbol_cycles,19812
srse_top,cell_area_um2,21603.9
srse_top,core_area_um2,37567.4
srse_top,die_area_um2,373580
srse_top,excepted_endpoints,712
srse_top,exceptions,12
srse_top,hold_slack_ns,0.008477
srse_top,max_delays_ns,10.8138
srse_top,period_ns,0.8138
srse_top,power_mw,1006.01
srse_top,setup_slack_ns,0.011512
srse_top,synth_cells,105013
srse_top,timed_endpoints,115164
srse_top,wire_length_um,1.19974e+06
