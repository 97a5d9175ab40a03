name,figure,value
kale_partition,bench_charge_rate,1
kale_partition,bench_cycles,23919
kale_partition,bench_reclaim_rate,1
kale_partition,bench_sustained_end_ns,14878.1
kale_partition,bench_sustained_start_ns,11160.6
kale_partition,bench_verdict_latency,6
kale_partition,cell_area_um2,3735.88
kale_partition,core_area_um2,11898.4
kale_partition,die_area_um2,12374.3
kale_partition,excepted_endpoints,0
kale_partition,exceptions,2
kale_partition,hold_slack_ns,0.00913
kale_partition,period_ns,1.25
kale_partition,power_mw,56.5117
kale_partition,setup_slack_ns,0.094335
kale_partition,synth_cells,15851
kale_partition,timed_endpoints,24754
kale_partition,wire_length_um,232481
kale_partition_eco,bench_charge_rate,1
kale_partition_eco,bench_cycles,25071
kale_partition_eco,bench_reclaim_rate,1
kale_partition_eco,bench_sustained_end_ns,16318.1
kale_partition_eco,bench_sustained_start_ns,12600.6
kale_partition_eco,bench_verdict_latency,6
kale_partition_eco,cell_area_um2,3760.95
kale_partition_eco,core_area_um2,11898.4
kale_partition_eco,die_area_um2,12374.3
kale_partition_eco,excepted_endpoints,0
kale_partition_eco,exceptions,2
kale_partition_eco,hold_slack_ns,0.009118
kale_partition_eco,period_ns,1.25
kale_partition_eco,power_mw,56.5057
kale_partition_eco,setup_slack_ns,0.043726
kale_partition_eco,synth_cells,16268
kale_partition_eco,timed_endpoints,24818
kale_partition_eco,wire_length_um,235607
kale_top,bench_charge_rate,1
kale_top,bench_cycles,23919
kale_top,bench_reclaim_rate,1
kale_top,bench_sustained_end_ns,14878.1
kale_top,bench_sustained_start_ns,11160.6
kale_top,bench_verdict_latency,6
kale_top,cell_area_um2,2145.48
kale_top,core_area_um2,123604
kale_top,die_area_um2,125212
kale_top,excepted_endpoints,360
kale_top,exceptions,18
kale_top,hold_slack_ns,0.006774
kale_top,max_delays_ns,1.25
kale_top,period_ns,1.25
kale_top,power_mw,456.256
kale_top,setup_slack_ns,0.087215
kale_top,synth_cells,7649
kale_top,timed_endpoints,13594
kale_top,wire_length_um,480641
kale_top_eco,bench_charge_rate,1
kale_top_eco,bench_cycles,25071
kale_top_eco,bench_reclaim_rate,1
kale_top_eco,bench_sustained_end_ns,16318.1
kale_top_eco,bench_sustained_start_ns,12600.6
kale_top_eco,bench_verdict_latency,6
kale_top_eco,cell_area_um2,2145.48
kale_top_eco,core_area_um2,123604
kale_top_eco,die_area_um2,125212
kale_top_eco,excepted_endpoints,360
kale_top_eco,exceptions,18
kale_top_eco,hold_slack_ns,0.006774
kale_top_eco,max_delays_ns,1.25
kale_top_eco,period_ns,1.25
kale_top_eco,power_mw,456.205
kale_top_eco,setup_slack_ns,0.087215
kale_top_eco,synth_cells,7649
kale_top_eco,timed_endpoints,13594
kale_top_eco,wire_length_um,480641
