name,figure,value
bank,bench_link_accesses_per_kcycle,1000
bank,bench_march_cycles,2567
bank,bench_march_end_ns,3544
bank,bench_march_start_ns,977
bank,cell_area_um2,3119.2
bank,core_area_um2,11868.4
bank,die_area_um2,12000
bank,excepted_endpoints,0
bank,exceptions,2
bank,hold_slack_ns,0.005277
bank,period_ns,1
bank,power_mw,34.4448
bank,setup_slack_ns,0.002497
bank,synth_cells,17236
bank,timed_endpoints,18994
bank,wire_length_um,160376
tile,bench_link_accesses_per_kcycle,1000
tile,bench_march_cycles,2567
tile,bench_march_end_ns,3544
tile,bench_march_start_ns,977
tile,cell_area_um2,5913.23
tile,core_area_um2,220949
tile,die_area_um2,221168
tile,excepted_endpoints,1850
tile,exceptions,10
tile,hold_slack_ns,0.002934
tile,max_delays_ns,1
tile,period_ns,1
tile,power_mw,283.356
tile,setup_slack_ns,0.044716
tile,synth_cells,26052
tile,timed_endpoints,39803
tile,wire_length_um,1.12242e+06
