name,figure,value
arvika_ec,bench_cycles,17308
arvika_ec,bench_symbols_per_cycle,25
arvika_ec,cell_area_um2,3311.26
arvika_ec,core_area_um2,147767
arvika_ec,die_area_um2,149088
arvika_ec,excepted_endpoints,292
arvika_ec,exceptions,14
arvika_ec,hold_slack_ns,0.007314
arvika_ec,max_delays_ns,0.941
arvika_ec,period_ns,0.941
arvika_ec,power_mw,284.706
arvika_ec,setup_slack_ns,0.053205
arvika_ec,synth_cells,13050
arvika_ec,timed_endpoints,34000
arvika_ec,wire_length_um,355671
arvika_ec_eco,bench_cycles,17308
arvika_ec_eco,bench_symbols_per_cycle,25
arvika_ec_eco,cell_area_um2,3311.26
arvika_ec_eco,core_area_um2,147767
arvika_ec_eco,die_area_um2,149088
arvika_ec_eco,excepted_endpoints,292
arvika_ec_eco,exceptions,14
arvika_ec_eco,hold_slack_ns,0.007314
arvika_ec_eco,max_delays_ns,0.941
arvika_ec_eco,period_ns,0.941
arvika_ec_eco,power_mw,288.261
arvika_ec_eco,setup_slack_ns,0.055548
arvika_ec_eco,synth_cells,13050
arvika_ec_eco,timed_endpoints,34000
arvika_ec_eco,wire_length_um,355671
arvika_ec_t4,bench_cycles,20603
arvika_ec_t4,bench_symbols_per_cycle,25
arvika_ec_t4,cell_area_um2,3382.34
arvika_ec_t4,core_area_um2,167597
arvika_ec_t4,die_area_um2,169004
arvika_ec_t4,excepted_endpoints,292
arvika_ec_t4,exceptions,14
arvika_ec_t4,hold_slack_ns,0.00708
arvika_ec_t4,max_delays_ns,0.941
arvika_ec_t4,period_ns,0.941
arvika_ec_t4,power_mw,323.452
arvika_ec_t4,setup_slack_ns,0.043433
arvika_ec_t4,synth_cells,13199
arvika_ec_t4,timed_endpoints,34000
arvika_ec_t4,wire_length_um,349578
ec_tile,bench_cycles,17308
ec_tile,bench_symbols_per_cycle,25
ec_tile,cell_area_um2,5213.18
ec_tile,core_area_um2,10092.4
ec_tile,die_area_um2,10315.1
ec_tile,excepted_endpoints,0
ec_tile,exceptions,2
ec_tile,hold_slack_ns,0.005043
ec_tile,period_ns,0.941
ec_tile,power_mw,22.1644
ec_tile,setup_slack_ns,0.004766
ec_tile,synth_cells,27935
ec_tile,timed_endpoints,23640
ec_tile,wire_length_um,252824
ec_tile_eco,bench_cycles,17308
ec_tile_eco,bench_symbols_per_cycle,25
ec_tile_eco,cell_area_um2,5345.42
ec_tile_eco,core_area_um2,10092.4
ec_tile_eco,die_area_um2,10315.1
ec_tile_eco,excepted_endpoints,0
ec_tile_eco,exceptions,2
ec_tile_eco,hold_slack_ns,0.005686
ec_tile_eco,period_ns,0.941
ec_tile_eco,power_mw,22.4598
ec_tile_eco,setup_slack_ns,0.005307
ec_tile_eco,synth_cells,28143
ec_tile_eco,timed_endpoints,23676
ec_tile_eco,wire_length_um,260572
ec_tile_t4,bench_cycles,20603
ec_tile_t4,bench_symbols_per_cycle,25
ec_tile_t4,cell_area_um2,5999.01
ec_tile_t4,core_area_um2,11599.9
ec_tile_t4,die_area_um2,11838.5
ec_tile_t4,excepted_endpoints,0
ec_tile_t4,exceptions,2
ec_tile_t4,hold_slack_ns,0.005195
ec_tile_t4,period_ns,0.941
ec_tile_t4,power_mw,25.368
ec_tile_t4,setup_slack_ns,0.007679
ec_tile_t4,synth_cells,32577
ec_tile_t4,timed_endpoints,24808
ec_tile_t4,wire_length_um,296204
