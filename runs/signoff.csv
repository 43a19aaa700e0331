name,figure,value
bp_engine,bench_cycles,5598
bp_engine,bench_voxels_per_engine_kcycle,1000
bp_engine,cell_area_um2,7296.04
bp_engine,core_area_um2,24167.6
bp_engine,die_area_um2,25538.8
bp_engine,excepted_endpoints,0
bp_engine,exceptions,2
bp_engine,hold_slack_ns,0.0122
bp_engine,period_ns,0.9375
bp_engine,power_mw,73.0128
bp_engine,setup_slack_ns,0.020903
bp_engine,synth_cells,49384
bp_engine,timed_endpoints,20624
bp_engine,wire_length_um,284121
bp_top,bench_cycles,5598
bp_top,bench_voxels_per_engine_kcycle,1000
bp_top,cell_area_um2,10145.1
bp_top,core_area_um2,208340
bp_top,die_area_um2,210947
bp_top,excepted_endpoints,8
bp_top,exceptions,6
bp_top,hold_slack_ns,0.002948
bp_top,max_delays_ns,0.9375
bp_top,period_ns,0.9375
bp_top,power_mw,460.095
bp_top,setup_slack_ns,0.001209
bp_top,synth_cells,41449
bp_top,timed_endpoints,57692
bp_top,wire_length_um,805186
