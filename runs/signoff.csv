name,figure,value
binner,bench_row_cycles,265
binner,cell_area_um2,1.64722e+06
binner,core_area_um2,4.5953e+06
binner,die_area_um2,4.68714e+06
binner,excepted_endpoints,0
binner,exceptions,2
binner,hold_slack_ns,-0.031725
binner,period_ns,8.51
binner,power_mw,140.205
binner,setup_slack_ns,-0.084556
binner,synth_cells,73367
binner,timed_endpoints,68837
binner,wire_length_um,5.45808e+06
