name,figure,value
kale_partition,bench_charge_rate,1
kale_partition,bench_cycles,23919
kale_partition,bench_reclaim_rate,1
kale_partition,bench_sustained_end_ns,14878.1
kale_partition,bench_sustained_start_ns,11160.6
kale_partition,bench_verdict_latency,6
kale_partition,cell_area_um2,3689.06
kale_partition,core_area_um2,11898.4
kale_partition,die_area_um2,12374.3
kale_partition,excepted_endpoints,0
kale_partition,exceptions,1
kale_partition,hold_slack_ns,0.007509
kale_partition,period_ns,1.25
kale_partition,power_mw,56.5613
kale_partition,setup_slack_ns,0.092227
kale_partition,synth_cells,15851
kale_partition,timed_endpoints,30720
kale_partition,wire_length_um,244443
kale_partition_900,bench_charge_rate,1
kale_partition_900,bench_cycles,26536
kale_partition_900,bench_reclaim_rate,1
kale_partition_900,bench_sustained_end_ns,14509.9
kale_partition_900,bench_sustained_start_ns,11125
kale_partition_900,bench_verdict_latency,6
kale_partition_900,cell_area_um2,3717.24
kale_partition_900,core_area_um2,11898.4
kale_partition_900,die_area_um2,12374.3
kale_partition_900,excepted_endpoints,0
kale_partition_900,exceptions,1
kale_partition_900,hold_slack_ns,0.007662
kale_partition_900,period_ns,1.111
kale_partition_900,power_mw,63.4164
kale_partition_900,setup_slack_ns,0.1002
kale_partition_900,synth_cells,15968
kale_partition_900,timed_endpoints,30717
kale_partition_900,wire_length_um,250136
kale_partition_900_eco,bench_charge_rate,1
kale_partition_900_eco,bench_cycles,27831
kale_partition_900_eco,bench_reclaim_rate,1
kale_partition_900_eco,bench_sustained_end_ns,15948.9
kale_partition_900_eco,bench_sustained_start_ns,12565
kale_partition_900_eco,bench_verdict_latency,6
kale_partition_900_eco,cell_area_um2,3748.42
kale_partition_900_eco,core_area_um2,11898.4
kale_partition_900_eco,die_area_um2,12374.3
kale_partition_900_eco,excepted_endpoints,0
kale_partition_900_eco,exceptions,1
kale_partition_900_eco,hold_slack_ns,0.008565
kale_partition_900_eco,period_ns,1.111
kale_partition_900_eco,power_mw,63.4145
kale_partition_900_eco,setup_slack_ns,0.030299
kale_partition_900_eco,synth_cells,16287
kale_partition_900_eco,timed_endpoints,30872
kale_partition_900_eco,wire_length_um,253073
kale_partition_900_metal,bench_charge_rate,1
kale_partition_900_metal,bench_cycles,26536
kale_partition_900_metal,bench_reclaim_rate,1
kale_partition_900_metal,bench_sustained_end_ns,14509.9
kale_partition_900_metal,bench_sustained_start_ns,11125
kale_partition_900_metal,bench_verdict_latency,6
kale_partition_900_metal,cell_area_um2,3717.24
kale_partition_900_metal,core_area_um2,11898.4
kale_partition_900_metal,die_area_um2,12374.3
kale_partition_900_metal,excepted_endpoints,0
kale_partition_900_metal,exceptions,1
kale_partition_900_metal,hold_slack_ns,0.008151
kale_partition_900_metal,period_ns,1.111
kale_partition_900_metal,power_mw,63.417
kale_partition_900_metal,setup_slack_ns,0.09475
kale_partition_900_metal,synth_cells,15924
kale_partition_900_metal,timed_endpoints,30717
kale_partition_900_metal,wire_length_um,250849
kale_partition_eco,bench_charge_rate,1
kale_partition_eco,bench_cycles,25071
kale_partition_eco,bench_reclaim_rate,1
kale_partition_eco,bench_sustained_end_ns,16318.1
kale_partition_eco,bench_sustained_start_ns,12600.6
kale_partition_eco,bench_verdict_latency,6
kale_partition_eco,cell_area_um2,3717.51
kale_partition_eco,core_area_um2,11898.4
kale_partition_eco,die_area_um2,12374.3
kale_partition_eco,excepted_endpoints,0
kale_partition_eco,exceptions,1
kale_partition_eco,hold_slack_ns,0.0075
kale_partition_eco,period_ns,1.25
kale_partition_eco,power_mw,56.5548
kale_partition_eco,setup_slack_ns,0.065634
kale_partition_eco,synth_cells,16302
kale_partition_eco,timed_endpoints,30875
kale_partition_eco,wire_length_um,246458
kale_partition_metal,bench_charge_rate,1
kale_partition_metal,bench_cycles,23919
kale_partition_metal,bench_reclaim_rate,1
kale_partition_metal,bench_sustained_end_ns,14878.1
kale_partition_metal,bench_sustained_start_ns,11160.6
kale_partition_metal,bench_verdict_latency,6
kale_partition_metal,cell_area_um2,3689.06
kale_partition_metal,core_area_um2,11898.4
kale_partition_metal,die_area_um2,12374.3
kale_partition_metal,excepted_endpoints,0
kale_partition_metal,exceptions,1
kale_partition_metal,hold_slack_ns,0.007417
kale_partition_metal,period_ns,1.25
kale_partition_metal,power_mw,56.5619
kale_partition_metal,setup_slack_ns,0.092222
kale_partition_metal,synth_cells,15848
kale_partition_metal,timed_endpoints,30720
kale_partition_metal,wire_length_um,245205
kale_top,bench_charge_rate,1
kale_top,bench_cycles,23919
kale_top,bench_reclaim_rate,1
kale_top,bench_sustained_end_ns,14878.1
kale_top,bench_sustained_start_ns,11160.6
kale_top,bench_verdict_latency,6
kale_top,cell_area_um2,2550.28
kale_top,core_area_um2,123604
kale_top,die_area_um2,125212
kale_top,excepted_endpoints,2854
kale_top,exceptions,17
kale_top,hold_slack_ns,0.00772
kale_top,max_delays_ns,1.25
kale_top,period_ns,1.25
kale_top,power_mw,456.969
kale_top,setup_slack_ns,0.030844
kale_top,synth_cells,9413
kale_top,timed_endpoints,16500
kale_top,wire_length_um,503785
kale_top_900,bench_charge_rate,1
kale_top_900,bench_cycles,26536
kale_top_900,bench_reclaim_rate,1
kale_top_900,bench_sustained_end_ns,14509.9
kale_top_900,bench_sustained_start_ns,11125
kale_top_900,bench_verdict_latency,6
kale_top_900,cell_area_um2,2503.18
kale_top_900,core_area_um2,123604
kale_top_900,die_area_um2,125212
kale_top_900,excepted_endpoints,2855
kale_top_900,exceptions,17
kale_top_900,hold_slack_ns,0.002906
kale_top_900,max_delays_ns,1.111
kale_top_900,period_ns,1.111
kale_top_900,power_mw,512.245
kale_top_900,setup_slack_ns,0.000729
kale_top_900,synth_cells,9685
kale_top_900,timed_endpoints,16503
kale_top_900,wire_length_um,483675
kale_top_900_eco,bench_charge_rate,1
kale_top_900_eco,bench_cycles,27831
kale_top_900_eco,bench_reclaim_rate,1
kale_top_900_eco,bench_sustained_end_ns,15948.9
kale_top_900_eco,bench_sustained_start_ns,12565
kale_top_900_eco,bench_verdict_latency,6
kale_top_900_eco,cell_area_um2,2503.18
kale_top_900_eco,core_area_um2,123604
kale_top_900_eco,die_area_um2,125212
kale_top_900_eco,excepted_endpoints,2855
kale_top_900_eco,exceptions,17
kale_top_900_eco,hold_slack_ns,0.002906
kale_top_900_eco,max_delays_ns,1.111
kale_top_900_eco,period_ns,1.111
kale_top_900_eco,power_mw,512.228
kale_top_900_eco,setup_slack_ns,0.000729
kale_top_900_eco,synth_cells,9685
kale_top_900_eco,timed_endpoints,16503
kale_top_900_eco,wire_length_um,483675
kale_top_900_metal,bench_charge_rate,1
kale_top_900_metal,bench_cycles,26536
kale_top_900_metal,bench_reclaim_rate,1
kale_top_900_metal,bench_sustained_end_ns,14509.9
kale_top_900_metal,bench_sustained_start_ns,11125
kale_top_900_metal,bench_verdict_latency,6
kale_top_900_metal,cell_area_um2,2503.18
kale_top_900_metal,core_area_um2,123604
kale_top_900_metal,die_area_um2,125212
kale_top_900_metal,excepted_endpoints,2855
kale_top_900_metal,exceptions,17
kale_top_900_metal,hold_slack_ns,0.002906
kale_top_900_metal,max_delays_ns,1.111
kale_top_900_metal,period_ns,1.111
kale_top_900_metal,power_mw,512.25
kale_top_900_metal,setup_slack_ns,0.000729
kale_top_900_metal,synth_cells,9685
kale_top_900_metal,timed_endpoints,16503
kale_top_900_metal,wire_length_um,483675
kale_top_eco,bench_charge_rate,1
kale_top_eco,bench_cycles,25071
kale_top_eco,bench_reclaim_rate,1
kale_top_eco,bench_sustained_end_ns,16318.1
kale_top_eco,bench_sustained_start_ns,12600.6
kale_top_eco,bench_verdict_latency,6
kale_top_eco,cell_area_um2,2550.28
kale_top_eco,core_area_um2,123604
kale_top_eco,die_area_um2,125212
kale_top_eco,excepted_endpoints,2854
kale_top_eco,exceptions,17
kale_top_eco,hold_slack_ns,0.00772
kale_top_eco,max_delays_ns,1.25
kale_top_eco,period_ns,1.25
kale_top_eco,power_mw,456.915
kale_top_eco,setup_slack_ns,0.030844
kale_top_eco,synth_cells,9413
kale_top_eco,timed_endpoints,16500
kale_top_eco,wire_length_um,503785
kale_top_metal,bench_charge_rate,1
kale_top_metal,bench_cycles,23919
kale_top_metal,bench_reclaim_rate,1
kale_top_metal,bench_sustained_end_ns,14878.1
kale_top_metal,bench_sustained_start_ns,11160.6
kale_top_metal,bench_verdict_latency,6
kale_top_metal,cell_area_um2,2550.28
kale_top_metal,core_area_um2,123604
kale_top_metal,die_area_um2,125212
kale_top_metal,excepted_endpoints,2854
kale_top_metal,exceptions,17
kale_top_metal,hold_slack_ns,0.00772
kale_top_metal,max_delays_ns,1.25
kale_top_metal,period_ns,1.25
kale_top_metal,power_mw,456.974
kale_top_metal,setup_slack_ns,0.030844
kale_top_metal,synth_cells,9413
kale_top_metal,timed_endpoints,16500
kale_top_metal,wire_length_um,503785
