name,figure,value
furlong,bench_cycles,49060
furlong,bench_match_cycles,4155
furlong,bench_round_cycles,2384
furlong,cell_area_um2,6358.88
furlong,core_area_um2,282287
furlong,die_area_um2,282552
furlong,excepted_endpoints,596
furlong,exceptions,22
furlong,hold_slack_ns,0.008132
furlong,max_delays_ns,1
furlong,multicycles,22
furlong,period_ns,1
furlong,power_mw,341.993
furlong,setup_slack_ns,0.002642
furlong,synth_cells,25826
furlong,timed_endpoints,50928
furlong,wire_length_um,1.1518e+06
furlong_tile,bench_cycles,49060
furlong_tile,bench_match_cycles,4155
furlong_tile,bench_round_cycles,2384
furlong_tile,cell_area_um2,7177.57
furlong_tile,core_area_um2,12576.4
furlong_tile,die_area_um2,13065.8
furlong_tile,excepted_endpoints,0
furlong_tile,exceptions,2
furlong_tile,hold_slack_ns,0.00627
furlong_tile,period_ns,1
furlong_tile,power_mw,16.5787
furlong_tile,setup_slack_ns,0.018672
furlong_tile,synth_cells,47208
furlong_tile,timed_endpoints,28754
furlong_tile,wire_length_um,294659
