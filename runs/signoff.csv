name,figure,value
bp_engine,bench_cycles,5600
bp_engine,bench_voxels_per_engine_kcycle,1000
bp_engine,cell_area_um2,7296.04
bp_engine,core_area_um2,24167.6
bp_engine,die_area_um2,25538.8
bp_engine,excepted_endpoints,0
bp_engine,exceptions,2
bp_engine,hold_slack_ns,0.0122
bp_engine,period_ns,0.9375
bp_engine,power_mw,76.155
bp_engine,setup_slack_ns,0.020903
bp_engine,synth_cells,49384
bp_engine,timed_endpoints,20624
bp_engine,wire_length_um,284121
