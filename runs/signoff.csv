name,figure,value
sccd,bench_frame_cycles,13008
sccd,cell_area_um2,966743
sccd,core_area_um2,3.34622e+06
sccd,die_area_um2,3.43197e+06
sccd,excepted_endpoints,354
sccd,exceptions,14
sccd,hold_slack_ns,0.050609
sccd,max_delays_ns,13.333
sccd,period_ns,8.333
sccd,power_mw,71.1655
sccd,setup_slack_ns,0.628757
sccd,synth_cells,33592
sccd,timed_endpoints,39887
sccd,wire_length_um,2.58454e+06
sccd_140,bench_frame_cycles,13008
sccd_140,cell_area_um2,1.02986e+06
sccd_140,core_area_um2,3.34622e+06
sccd_140,die_area_um2,3.43197e+06
sccd_140,excepted_endpoints,354
sccd_140,exceptions,14
sccd_140,hold_slack_ns,0.050848
sccd_140,max_delays_ns,10.942
sccd_140,period_ns,7.142
sccd_140,power_mw,83.0323
sccd_140,setup_slack_ns,0.477446
sccd_140,synth_cells,36906
sccd_140,timed_endpoints,41421
sccd_140,wire_length_um,2.80979e+06
sccd_140_a1,bench_frame_cycles,13008
sccd_140_a1,cell_area_um2,1.02986e+06
sccd_140_a1,core_area_um2,3.34622e+06
sccd_140_a1,die_area_um2,3.43197e+06
sccd_140_a1,excepted_endpoints,354
sccd_140_a1,exceptions,14
sccd_140_a1,hold_slack_ns,0.050848
sccd_140_a1,max_delays_ns,10.942
sccd_140_a1,period_ns,7.142
sccd_140_a1,power_mw,83.0325
sccd_140_a1,setup_slack_ns,0.477446
sccd_140_a1,synth_cells,36853
sccd_140_a1,timed_endpoints,41421
sccd_140_a1,wire_length_um,2.80989e+06
sccd_a1,bench_frame_cycles,13008
sccd_a1,cell_area_um2,966743
sccd_a1,core_area_um2,3.34622e+06
sccd_a1,die_area_um2,3.43197e+06
sccd_a1,excepted_endpoints,354
sccd_a1,exceptions,14
sccd_a1,hold_slack_ns,0.050609
sccd_a1,max_delays_ns,13.333
sccd_a1,period_ns,8.333
sccd_a1,power_mw,71.1655
sccd_a1,setup_slack_ns,0.628757
sccd_a1,synth_cells,33428
sccd_a1,timed_endpoints,39887
sccd_a1,wire_length_um,2.58475e+06
sccd_b1,bench_frame_cycles,13011
sccd_b1,cell_area_um2,966743
sccd_b1,core_area_um2,3.34622e+06
sccd_b1,die_area_um2,3.43197e+06
sccd_b1,excepted_endpoints,358
sccd_b1,exceptions,14
sccd_b1,hold_slack_ns,0.050596
sccd_b1,max_delays_ns,13.333
sccd_b1,period_ns,8.333
sccd_b1,power_mw,71.1409
sccd_b1,setup_slack_ns,0.628757
sccd_b1,synth_cells,33479
sccd_b1,timed_endpoints,39899
sccd_b1,wire_length_um,2.60009e+06
sccd_compact,bench_frame_cycles,13008
sccd_compact,cell_area_um2,969761
sccd_compact,core_area_um2,2.74632e+06
sccd_compact,die_area_um2,2.82405e+06
sccd_compact,excepted_endpoints,354
sccd_compact,exceptions,14
sccd_compact,hold_slack_ns,0.054738
sccd_compact,max_delays_ns,13.333
sccd_compact,period_ns,8.333
sccd_compact,power_mw,52.3448
sccd_compact,setup_slack_ns,1.13745
sccd_compact,synth_cells,34828
sccd_compact,timed_endpoints,39943
sccd_compact,wire_length_um,2.88117e+06
sccd_compact_b,bench_frame_cycles,13011
sccd_compact_b,cell_area_um2,969761
sccd_compact_b,core_area_um2,2.74632e+06
sccd_compact_b,die_area_um2,2.82405e+06
sccd_compact_b,excepted_endpoints,358
sccd_compact_b,exceptions,14
sccd_compact_b,hold_slack_ns,0.054738
sccd_compact_b,max_delays_ns,13.333
sccd_compact_b,period_ns,8.333
sccd_compact_b,power_mw,52.3208
sccd_compact_b,setup_slack_ns,1.13746
sccd_compact_b,synth_cells,34761
sccd_compact_b,timed_endpoints,39955
sccd_compact_b,wire_length_um,2.88671e+06
sccd_lp,bench_frame_cycles,13008
sccd_lp,cell_area_um2,961238
sccd_lp,core_area_um2,3.34622e+06
sccd_lp,die_area_um2,3.43197e+06
sccd_lp,excepted_endpoints,354
sccd_lp,exceptions,14
sccd_lp,hold_slack_ns,0.050892
sccd_lp,max_delays_ns,13.333
sccd_lp,period_ns,8.333
sccd_lp,power_mw,52.2992
sccd_lp,setup_slack_ns,0.684883
sccd_lp,synth_cells,34828
sccd_lp,timed_endpoints,40003
sccd_lp,wire_length_um,2.72968e+06
sccd_lp_b,bench_frame_cycles,13011
sccd_lp_b,cell_area_um2,961238
sccd_lp_b,core_area_um2,3.34622e+06
sccd_lp_b,die_area_um2,3.43197e+06
sccd_lp_b,excepted_endpoints,358
sccd_lp_b,exceptions,14
sccd_lp_b,hold_slack_ns,0.050898
sccd_lp_b,max_delays_ns,13.333
sccd_lp_b,period_ns,8.333
sccd_lp_b,power_mw,52.2812
sccd_lp_b,setup_slack_ns,0.682566
sccd_lp_b,synth_cells,34761
sccd_lp_b,timed_endpoints,40015
sccd_lp_b,wire_length_um,2.74946e+06
sccd_respin,bench_frame_cycles,13011
sccd_respin,cell_area_um2,966743
sccd_respin,core_area_um2,3.34622e+06
sccd_respin,die_area_um2,3.43197e+06
sccd_respin,excepted_endpoints,358
sccd_respin,exceptions,14
sccd_respin,hold_slack_ns,0.050596
sccd_respin,max_delays_ns,13.333
sccd_respin,period_ns,8.333
sccd_respin,power_mw,71.1408
sccd_respin,setup_slack_ns,0.628757
sccd_respin,synth_cells,33570
sccd_respin,timed_endpoints,39899
sccd_respin,wire_length_um,2.59988e+06
