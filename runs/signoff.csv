name,figure,value
binner,bench_row_cycles,267
binner,cell_area_um2,1.62699e+06
binner,core_area_um2,4.5953e+06
binner,die_area_um2,4.68714e+06
binner,excepted_endpoints,0
binner,exceptions,2
binner,hold_slack_ns,0.028064
binner,period_ns,8.51
binner,power_mw,135.204
binner,setup_slack_ns,-2.18422
binner,synth_cells,73882
binner,timed_endpoints,68370
binner,wire_length_um,5.44506e+06
