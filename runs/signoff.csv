name,figure,value
sccd,bench_frame_cycles,13008
sccd,cell_area_um2,965417
sccd,core_area_um2,3.34622e+06
sccd,die_area_um2,3.43197e+06
sccd,excepted_endpoints,354
sccd,exceptions,14
sccd,hold_slack_ns,0.067987
sccd,max_delays_ns,13.333
sccd,period_ns,8.333
sccd,power_mw,71.2768
sccd,setup_slack_ns,1.03321
sccd,synth_cells,33403
sccd,timed_endpoints,39887
sccd,wire_length_um,2.59371e+06
