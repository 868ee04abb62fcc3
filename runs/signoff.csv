name,figure,value
ec_tile,bench_cycles,17308
ec_tile,bench_symbols_per_cycle,25
ec_tile,cell_area_um2,5269.77
ec_tile,core_area_um2,9017.51
ec_tile,die_area_um2,9228.05
ec_tile,excepted_endpoints,0
ec_tile,exceptions,2
ec_tile,hold_slack_ns,0.001723
ec_tile,period_ns,0.941
ec_tile,power_mw,22.5895
ec_tile,setup_slack_ns,0.002433
ec_tile,synth_cells,28127
ec_tile,timed_endpoints,23640
ec_tile,wire_length_um,248104
