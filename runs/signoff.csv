name,figure,value
binner,bench_row_cycles,267
binner,cell_area_um2,1.64087e+06
binner,core_area_um2,4.5953e+06
binner,die_area_um2,4.68714e+06
binner,excepted_endpoints,0
binner,exceptions,2
binner,hold_slack_ns,0.020115
binner,period_ns,8.51
binner,power_mw,138.029
binner,setup_slack_ns,0.36897
binner,synth_cells,74055
binner,timed_endpoints,81461
binner,wire_length_um,5.5833e+06
binner_revb,bench_row_cycles,267
binner_revb,cell_area_um2,1.65318e+06
binner_revb,core_area_um2,4.08803e+06
binner_revb,die_area_um2,4.17598e+06
binner_revb,excepted_endpoints,0
binner_revb,exceptions,2
binner_revb,hold_slack_ns,0.032449
binner_revb,period_ns,8.51
binner_revb,power_mw,140.023
binner_revb,setup_slack_ns,0.114988
binner_revb,synth_cells,74055
binner_revb,timed_endpoints,81461
binner_revb,wire_length_um,5.74565e+06
