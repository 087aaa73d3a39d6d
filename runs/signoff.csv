name,figure,value
rems_tile,bench_cycles,12000
rems_tile,bench_symbols_per_cycle,24
rems_tile,cell_area_um2,2358.26
rems_tile,core_area_um2,4425.18
rems_tile,die_area_um2,4723.19
rems_tile,excepted_endpoints,0
rems_tile,exceptions,2
rems_tile,hold_slack_ns,0.013327
rems_tile,period_ns,0.903
rems_tile,power_mw,9.33563
rems_tile,setup_slack_ns,0.040606
rems_tile,synth_cells,17516
rems_tile,timed_endpoints,4548
rems_tile,wire_length_um,96429.5
rems_trig,bench_cycles,12000
rems_trig,bench_symbols_per_cycle,24
rems_trig,cell_area_um2,2821.83
rems_trig,core_area_um2,82938.2
rems_trig,die_area_um2,83632.6
rems_trig,excepted_endpoints,2334
rems_trig,exceptions,11
rems_trig,hold_slack_ns,0.0097
rems_trig,max_delays_ns,27.2575
rems_trig,period_ns,0.903
rems_trig,power_mw,134.435
rems_trig,setup_slack_ns,0.072872
rems_trig,synth_cells,9860
rems_trig,timed_endpoints,16310
rems_trig,wire_length_um,569793
rems_trig_eco,bench_cycles,12000
rems_trig_eco,bench_symbols_per_cycle,24
rems_trig_eco,cell_area_um2,2882.22
rems_trig_eco,core_area_um2,82938.2
rems_trig_eco,die_area_um2,83632.6
rems_trig_eco,excepted_endpoints,2430
rems_trig_eco,exceptions,11
rems_trig_eco,hold_slack_ns,0.005631
rems_trig_eco,max_delays_ns,27.2575
rems_trig_eco,period_ns,0.903
rems_trig_eco,power_mw,134.567
rems_trig_eco,setup_slack_ns,0.013522
rems_trig_eco,synth_cells,10106
rems_trig_eco,timed_endpoints,16462
rems_trig_eco,wire_length_um,585086
