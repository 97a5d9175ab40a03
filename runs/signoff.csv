name,figure,value
kale_partition,bench_charge_rate,1
kale_partition,bench_cycles,23919
kale_partition,bench_reclaim_rate,1
kale_partition,bench_sustained_end_ns,14878.1
kale_partition,bench_sustained_start_ns,11160.6
kale_partition,bench_verdict_latency,6
kale_partition,cell_area_um2,3653.63
kale_partition,core_area_um2,11898.4
kale_partition,die_area_um2,12374.3
kale_partition,excepted_endpoints,0
kale_partition,exceptions,2
kale_partition,hold_slack_ns,0.008006
kale_partition,period_ns,1.25
kale_partition,power_mw,56.5263
kale_partition,setup_slack_ns,0.092189
kale_partition,synth_cells,15851
kale_partition,timed_endpoints,24754
kale_partition,wire_length_um,243491
kale_partition_900,bench_charge_rate,1
kale_partition_900,bench_cycles,26536
kale_partition_900,bench_reclaim_rate,1
kale_partition_900,bench_sustained_end_ns,14509.9
kale_partition_900,bench_sustained_start_ns,11125
kale_partition_900,bench_verdict_latency,6
kale_partition_900,cell_area_um2,3683.13
kale_partition_900,core_area_um2,11898.4
kale_partition_900,die_area_um2,12374.3
kale_partition_900,excepted_endpoints,0
kale_partition_900,exceptions,2
kale_partition_900,hold_slack_ns,0.00872
kale_partition_900,period_ns,1.111
kale_partition_900,power_mw,63.3765
kale_partition_900,setup_slack_ns,0.100516
kale_partition_900,synth_cells,15968
kale_partition_900,timed_endpoints,24754
kale_partition_900,wire_length_um,249223
kale_partition_900_eco,bench_charge_rate,1
kale_partition_900_eco,bench_cycles,27831
kale_partition_900_eco,bench_reclaim_rate,1
kale_partition_900_eco,bench_sustained_end_ns,15948.9
kale_partition_900_eco,bench_sustained_start_ns,12565
kale_partition_900_eco,bench_verdict_latency,6
kale_partition_900_eco,cell_area_um2,3714.14
kale_partition_900_eco,core_area_um2,11898.4
kale_partition_900_eco,die_area_um2,12374.3
kale_partition_900_eco,excepted_endpoints,0
kale_partition_900_eco,exceptions,2
kale_partition_900_eco,hold_slack_ns,0.008707
kale_partition_900_eco,period_ns,1.111
kale_partition_900_eco,power_mw,63.3751
kale_partition_900_eco,setup_slack_ns,0.035271
kale_partition_900_eco,synth_cells,16287
kale_partition_900_eco,timed_endpoints,24878
kale_partition_900_eco,wire_length_um,252171
kale_partition_eco,bench_charge_rate,1
kale_partition_eco,bench_cycles,25071
kale_partition_eco,bench_reclaim_rate,1
kale_partition_eco,bench_sustained_end_ns,16318.1
kale_partition_eco,bench_sustained_start_ns,12600.6
kale_partition_eco,bench_verdict_latency,6
kale_partition_eco,cell_area_um2,3681.97
kale_partition_eco,core_area_um2,11898.4
kale_partition_eco,die_area_um2,12374.3
kale_partition_eco,excepted_endpoints,0
kale_partition_eco,exceptions,2
kale_partition_eco,hold_slack_ns,0.006835
kale_partition_eco,period_ns,1.25
kale_partition_eco,power_mw,56.5195
kale_partition_eco,setup_slack_ns,0.064013
kale_partition_eco,synth_cells,16302
kale_partition_eco,timed_endpoints,24878
kale_partition_eco,wire_length_um,245525
kale_top,bench_charge_rate,1
kale_top,bench_cycles,23919
kale_top,bench_reclaim_rate,1
kale_top,bench_sustained_end_ns,14878.1
kale_top,bench_sustained_start_ns,11160.6
kale_top,bench_verdict_latency,6
kale_top,cell_area_um2,2160.54
kale_top,core_area_um2,123604
kale_top,die_area_um2,125212
kale_top,excepted_endpoints,360
kale_top,exceptions,18
kale_top,hold_slack_ns,0.005394
kale_top,max_delays_ns,1.25
kale_top,period_ns,1.25
kale_top,power_mw,456.394
kale_top,setup_slack_ns,0.107211
kale_top,synth_cells,7439
kale_top,timed_endpoints,13594
kale_top,wire_length_um,478360
kale_top_900,bench_charge_rate,1
kale_top_900,bench_cycles,26536
kale_top_900,bench_reclaim_rate,1
kale_top_900,bench_sustained_end_ns,14509.9
kale_top_900,bench_sustained_start_ns,11125
kale_top_900,bench_verdict_latency,6
kale_top_900,cell_area_um2,2108.08
kale_top_900,core_area_um2,123604
kale_top_900,die_area_um2,125212
kale_top_900,excepted_endpoints,360
kale_top_900,exceptions,18
kale_top_900,hold_slack_ns,0.001444
kale_top_900,max_delays_ns,1.111
kale_top_900,period_ns,1.111
kale_top_900,power_mw,511.513
kale_top_900,setup_slack_ns,0.004166
kale_top_900,synth_cells,7649
kale_top_900,timed_endpoints,13594
kale_top_900,wire_length_um,467312
kale_top_900_eco,bench_charge_rate,1
kale_top_900_eco,bench_cycles,27831
kale_top_900_eco,bench_reclaim_rate,1
kale_top_900_eco,bench_sustained_end_ns,15948.9
kale_top_900_eco,bench_sustained_start_ns,12565
kale_top_900_eco,bench_verdict_latency,6
kale_top_900_eco,cell_area_um2,2108.08
kale_top_900_eco,core_area_um2,123604
kale_top_900_eco,die_area_um2,125212
kale_top_900_eco,excepted_endpoints,360
kale_top_900_eco,exceptions,18
kale_top_900_eco,hold_slack_ns,0.001444
kale_top_900_eco,max_delays_ns,1.111
kale_top_900_eco,period_ns,1.111
kale_top_900_eco,power_mw,511.5
kale_top_900_eco,setup_slack_ns,0.004166
kale_top_900_eco,synth_cells,7649
kale_top_900_eco,timed_endpoints,13594
kale_top_900_eco,wire_length_um,467312
kale_top_eco,bench_charge_rate,1
kale_top_eco,bench_cycles,25071
kale_top_eco,bench_reclaim_rate,1
kale_top_eco,bench_sustained_end_ns,16318.1
kale_top_eco,bench_sustained_start_ns,12600.6
kale_top_eco,bench_verdict_latency,6
kale_top_eco,cell_area_um2,2160.54
kale_top_eco,core_area_um2,123604
kale_top_eco,die_area_um2,125212
kale_top_eco,excepted_endpoints,360
kale_top_eco,exceptions,18
kale_top_eco,hold_slack_ns,0.005394
kale_top_eco,max_delays_ns,1.25
kale_top_eco,period_ns,1.25
kale_top_eco,power_mw,456.337
kale_top_eco,setup_slack_ns,0.107211
kale_top_eco,synth_cells,7439
kale_top_eco,timed_endpoints,13594
kale_top_eco,wire_length_um,478360
