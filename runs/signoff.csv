name,figure,value
tokay_rpo,bench_decision_cycles,21
tokay_rpo,bench_lanes,3
tokay_rpo,bench_stream_mwords_per_s,28.752
tokay_rpo,cell_area_um2,718290
tokay_rpo,core_area_um2,3.26185e+06
tokay_rpo,decision_excess_cycles,0.333333
tokay_rpo,die_area_um2,3.45023e+06
tokay_rpo,excepted_endpoints,13288
tokay_rpo,exceptions,34
tokay_rpo,hold_slack_ns,0.116267
tokay_rpo,max_delays_ns,6
tokay_rpo,multicycles,7
tokay_rpo,period_ns,8.695
tokay_rpo,power_mw,37.4705
tokay_rpo,setup_slack_ns,0.710028
tokay_rpo,synth_cells,32426
tokay_rpo,timed_endpoints,45785
tokay_rpo,wire_length_um,2.69289e+06
tokay_rpo_125,bench_decision_cycles,21
tokay_rpo_125,bench_lanes,3
tokay_rpo_125,bench_stream_mwords_per_s,31.25
tokay_rpo_125,cell_area_um2,744367
tokay_rpo_125,core_area_um2,2.58995e+06
tokay_rpo_125,decision_excess_cycles,0.333333
tokay_rpo_125,die_area_um2,2.75953e+06
tokay_rpo_125,excepted_endpoints,14158
tokay_rpo_125,exceptions,34
tokay_rpo_125,hold_slack_ns,0.102715
tokay_rpo_125,max_delays_ns,6
tokay_rpo_125,multicycles,7
tokay_rpo_125,period_ns,8
tokay_rpo_125,power_mw,31.1468
tokay_rpo_125,setup_slack_ns,0.230441
tokay_rpo_125,synth_cells,32299
tokay_rpo_125,timed_endpoints,47962
tokay_rpo_125,wire_length_um,2.92252e+06
tokay_rpo_compact,bench_decision_cycles,21
tokay_rpo_compact,bench_lanes,3
tokay_rpo_compact,bench_stream_mwords_per_s,28.752
tokay_rpo_compact,cell_area_um2,717563
tokay_rpo_compact,core_area_um2,2.58995e+06
tokay_rpo_compact,decision_excess_cycles,0.333333
tokay_rpo_compact,die_area_um2,2.75953e+06
tokay_rpo_compact,excepted_endpoints,13346
tokay_rpo_compact,exceptions,34
tokay_rpo_compact,hold_slack_ns,0.116707
tokay_rpo_compact,max_delays_ns,6
tokay_rpo_compact,multicycles,7
tokay_rpo_compact,period_ns,8.695
tokay_rpo_compact,power_mw,37.3112
tokay_rpo_compact,setup_slack_ns,0.315147
tokay_rpo_compact,synth_cells,33121
tokay_rpo_compact,timed_endpoints,45932
tokay_rpo_compact,wire_length_um,2.82169e+06
tokay_rpo_eco1,bench_decision_cycles,21
tokay_rpo_eco1,bench_lanes,3
tokay_rpo_eco1,bench_stream_mwords_per_s,28.752
tokay_rpo_eco1,cell_area_um2,746858
tokay_rpo_eco1,core_area_um2,3.26185e+06
tokay_rpo_eco1,decision_excess_cycles,0.333333
tokay_rpo_eco1,die_area_um2,3.45023e+06
tokay_rpo_eco1,excepted_endpoints,13288
tokay_rpo_eco1,exceptions,34
tokay_rpo_eco1,hold_slack_ns,0.117049
tokay_rpo_eco1,max_delays_ns,6
tokay_rpo_eco1,multicycles,7
tokay_rpo_eco1,period_ns,8.695
tokay_rpo_eco1,power_mw,37.519
tokay_rpo_eco1,setup_slack_ns,0.64384
tokay_rpo_eco1,synth_cells,33024
tokay_rpo_eco1,timed_endpoints,45785
tokay_rpo_eco1,wire_length_um,2.89043e+06
tokay_rpo_eco2,bench_decision_cycles,21
tokay_rpo_eco2,bench_lanes,3
tokay_rpo_eco2,bench_stream_mwords_per_s,28.752
tokay_rpo_eco2,cell_area_um2,746858
tokay_rpo_eco2,core_area_um2,3.26185e+06
tokay_rpo_eco2,decision_excess_cycles,0.333333
tokay_rpo_eco2,die_area_um2,3.45023e+06
tokay_rpo_eco2,excepted_endpoints,13290
tokay_rpo_eco2,exceptions,34
tokay_rpo_eco2,hold_slack_ns,0.11728
tokay_rpo_eco2,max_delays_ns,6
tokay_rpo_eco2,multicycles,7
tokay_rpo_eco2,period_ns,8.695
tokay_rpo_eco2,power_mw,37.5323
tokay_rpo_eco2,setup_slack_ns,0.636843
tokay_rpo_eco2,synth_cells,33121
tokay_rpo_eco2,timed_endpoints,45792
tokay_rpo_eco2,wire_length_um,2.89491e+06
