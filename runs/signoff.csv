name,figure,value
binner,bench_row_cycles,267
binner,cell_area_um2,1.66318e+06
binner,core_area_um2,4.5953e+06
binner,die_area_um2,4.68714e+06
binner,excepted_endpoints,0
binner,exceptions,2
binner,hold_slack_ns,0.048499
binner,period_ns,8.51
binner,power_mw,144.671
binner,setup_slack_ns,0.190431
binner,synth_cells,73882
binner,timed_endpoints,68370
binner,wire_length_um,5.59035e+06
binner_revb,bench_row_cycles,267
binner_revb,cell_area_um2,1.65575e+06
binner_revb,core_area_um2,4.08803e+06
binner_revb,die_area_um2,4.17598e+06
binner_revb,excepted_endpoints,0
binner_revb,exceptions,2
binner_revb,hold_slack_ns,0.061871
binner_revb,period_ns,8.51
binner_revb,power_mw,138.124
binner_revb,setup_slack_ns,0.021791
binner_revb,synth_cells,73882
binner_revb,timed_endpoints,68370
binner_revb,wire_length_um,5.87055e+06
