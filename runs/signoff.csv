name,figure,value
tokay_rpo,bench_decision_cycles,21
tokay_rpo,bench_lanes,3
tokay_rpo,bench_stream_mwords_per_s,28.752
tokay_rpo,cell_area_um2,707025
tokay_rpo,core_area_um2,3.26185e+06
tokay_rpo,decision_excess_cycles,0.333333
tokay_rpo,die_area_um2,3.45023e+06
tokay_rpo,excepted_endpoints,13276
tokay_rpo,exceptions,31
tokay_rpo,hold_slack_ns,0.107598
tokay_rpo,max_delays_ns,6
tokay_rpo,multicycles,7
tokay_rpo,period_ns,8.695
tokay_rpo,power_mw,37.9785
tokay_rpo,setup_slack_ns,0.515735
tokay_rpo,synth_cells,32429
tokay_rpo,timed_endpoints,39509
tokay_rpo,wire_length_um,2.73435e+06
tokay_rpo_125,bench_decision_cycles,21
tokay_rpo_125,bench_lanes,3
tokay_rpo_125,bench_stream_mwords_per_s,31.25
tokay_rpo_125,cell_area_um2,751142
tokay_rpo_125,core_area_um2,2.58995e+06
tokay_rpo_125,decision_excess_cycles,0.333333
tokay_rpo_125,die_area_um2,2.75953e+06
tokay_rpo_125,excepted_endpoints,14270
tokay_rpo_125,exceptions,31
tokay_rpo_125,hold_slack_ns,0.109203
tokay_rpo_125,max_delays_ns,6
tokay_rpo_125,multicycles,7
tokay_rpo_125,period_ns,8
tokay_rpo_125,power_mw,31.3418
tokay_rpo_125,setup_slack_ns,0.318432
tokay_rpo_125,synth_cells,32494
tokay_rpo_125,timed_endpoints,41499
tokay_rpo_125,wire_length_um,2.93391e+06
tokay_rpo_compact,bench_decision_cycles,21
tokay_rpo_compact,bench_lanes,3
tokay_rpo_compact,bench_stream_mwords_per_s,28.752
tokay_rpo_compact,cell_area_um2,719059
tokay_rpo_compact,core_area_um2,2.58995e+06
tokay_rpo_compact,decision_excess_cycles,0.333333
tokay_rpo_compact,die_area_um2,2.75953e+06
tokay_rpo_compact,excepted_endpoints,13366
tokay_rpo_compact,exceptions,31
tokay_rpo_compact,hold_slack_ns,0.076957
tokay_rpo_compact,max_delays_ns,6
tokay_rpo_compact,multicycles,7
tokay_rpo_compact,period_ns,8.695
tokay_rpo_compact,power_mw,37.1244
tokay_rpo_compact,setup_slack_ns,0.416108
tokay_rpo_compact,synth_cells,33128
tokay_rpo_compact,timed_endpoints,39691
tokay_rpo_compact,wire_length_um,2.7471e+06
tokay_rpo_eco1,bench_decision_cycles,21
tokay_rpo_eco1,bench_lanes,3
tokay_rpo_eco1,bench_stream_mwords_per_s,28.752
tokay_rpo_eco1,cell_area_um2,734999
tokay_rpo_eco1,core_area_um2,3.26185e+06
tokay_rpo_eco1,decision_excess_cycles,0.333333
tokay_rpo_eco1,die_area_um2,3.45023e+06
tokay_rpo_eco1,excepted_endpoints,13276
tokay_rpo_eco1,exceptions,31
tokay_rpo_eco1,hold_slack_ns,0.107687
tokay_rpo_eco1,max_delays_ns,6
tokay_rpo_eco1,multicycles,7
tokay_rpo_eco1,period_ns,8.695
tokay_rpo_eco1,power_mw,38.0365
tokay_rpo_eco1,setup_slack_ns,0.139062
tokay_rpo_eco1,synth_cells,33124
tokay_rpo_eco1,timed_endpoints,39509
tokay_rpo_eco1,wire_length_um,2.95906e+06
tokay_rpo_eco2,bench_decision_cycles,21
tokay_rpo_eco2,bench_lanes,3
tokay_rpo_eco2,bench_stream_mwords_per_s,28.752
tokay_rpo_eco2,cell_area_um2,734999
tokay_rpo_eco2,core_area_um2,3.26185e+06
tokay_rpo_eco2,decision_excess_cycles,0.333333
tokay_rpo_eco2,die_area_um2,3.45023e+06
tokay_rpo_eco2,excepted_endpoints,13278
tokay_rpo_eco2,exceptions,31
tokay_rpo_eco2,hold_slack_ns,0.107708
tokay_rpo_eco2,max_delays_ns,6
tokay_rpo_eco2,multicycles,7
tokay_rpo_eco2,period_ns,8.695
tokay_rpo_eco2,power_mw,38.0462
tokay_rpo_eco2,setup_slack_ns,0.117637
tokay_rpo_eco2,synth_cells,33128
tokay_rpo_eco2,timed_endpoints,39515
tokay_rpo_eco2,wire_length_um,2.96217e+06
