name,figure,value
mpd,bench_beats_per_kcycle,1000
mpd,bench_contexts_open_max,56
mpd,bench_cycles,15389
mpd,bench_latency_ns,10.702
mpd,bench_open_contexts,49
mpd,bench_window_end_ns,13698
mpd,bench_window_start_ns,3949
mpd,cell_area_um2,14496.1
mpd,core_area_um2,32360.6
mpd,die_area_um2,33965.6
mpd,excepted_endpoints,267
mpd,exceptions,17
mpd,hold_slack_ns,0.008616
mpd,max_delays_ns,6.752
mpd,period_ns,0.952
mpd,power_mw,195.628
mpd,setup_slack_ns,0.046841
mpd,synth_cells,83128
mpd,timed_endpoints,80040
mpd,wire_length_um,786817
mpd_eco,bench_beats_per_kcycle,1000
mpd_eco,bench_contexts_open_max,56
mpd_eco,bench_cycles,15389
mpd_eco,bench_latency_ns,10.702
mpd_eco,bench_open_contexts,49
mpd_eco,bench_window_end_ns,13698
mpd_eco,bench_window_start_ns,3949
mpd_eco,cell_area_um2,14484.7
mpd_eco,core_area_um2,32360.6
mpd_eco,die_area_um2,33965.6
mpd_eco,excepted_endpoints,269
mpd_eco,exceptions,17
mpd_eco,hold_slack_ns,0.001568
mpd_eco,max_delays_ns,6.752
mpd_eco,period_ns,0.952
mpd_eco,power_mw,196.038
mpd_eco,setup_slack_ns,0.0543
mpd_eco,synth_cells,82807
mpd_eco,timed_endpoints,80064
mpd_eco,wire_length_um,828661
mpd_fast,bench_beats_per_kcycle,1000
mpd_fast,bench_contexts_open_max,56
mpd_fast,bench_cycles,15724
mpd_fast,bench_latency_ns,10.115
mpd_fast,bench_open_contexts,49
mpd_fast,bench_window_end_ns,12789
mpd_fast,bench_window_start_ns,3881
mpd_fast,cell_area_um2,14223.8
mpd_fast,core_area_um2,32360.6
mpd_fast,die_area_um2,33965.6
mpd_fast,excepted_endpoints,267
mpd_fast,exceptions,17
mpd_fast,hold_slack_ns,0.002893
mpd_fast,max_delays_ns,6.669
mpd_fast,period_ns,0.869
mpd_fast,power_mw,210.676
mpd_fast,setup_slack_ns,0.056943
mpd_fast,synth_cells,79550
mpd_fast,timed_endpoints,80040
mpd_fast,wire_length_um,825389
mpd_lp,bench_beats_per_kcycle,1000
mpd_lp,bench_contexts_open_max,56
mpd_lp,bench_cycles,15724
mpd_lp,bench_latency_ns,10.115
mpd_lp,bench_open_contexts,49
mpd_lp,bench_window_end_ns,12789
mpd_lp,bench_window_start_ns,3881
mpd_lp,cell_area_um2,14513.3
mpd_lp,core_area_um2,32360.6
mpd_lp,die_area_um2,33965.6
mpd_lp,excepted_endpoints,269
mpd_lp,exceptions,17
mpd_lp,hold_slack_ns,0.000262
mpd_lp,max_delays_ns,6.669
mpd_lp,period_ns,0.869
mpd_lp,power_mw,143.246
mpd_lp,setup_slack_ns,0.036719
mpd_lp,synth_cells,82442
mpd_lp,timed_endpoints,80136
mpd_lp,wire_length_um,798392
