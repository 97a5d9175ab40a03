name,figure,value
kale_partition,bench_charge_rate,1
kale_partition,bench_cycles,23919
kale_partition,bench_reclaim_rate,1
kale_partition,bench_sustained_end_ns,14878.1
kale_partition,bench_sustained_start_ns,11160.6
kale_partition,bench_verdict_latency,6
kale_partition,cell_area_um2,4088.44
kale_partition,core_area_um2,11898.4
kale_partition,die_area_um2,12374.3
kale_partition,excepted_endpoints,0
kale_partition,exceptions,2
kale_partition,hold_slack_ns,0.006883
kale_partition,period_ns,1.25
kale_partition,power_mw,56.5473
kale_partition,setup_slack_ns,0.104209
kale_partition,synth_cells,15851
kale_partition,timed_endpoints,24754
kale_partition,wire_length_um,247911
kale_top,bench_charge_rate,1
kale_top,bench_cycles,23919
kale_top,bench_reclaim_rate,1
kale_top,bench_sustained_end_ns,14878.1
kale_top,bench_sustained_start_ns,11160.6
kale_top,bench_verdict_latency,6
kale_top,cell_area_um2,2180.64
kale_top,core_area_um2,123604
kale_top,die_area_um2,125212
kale_top,excepted_endpoints,360
kale_top,exceptions,18
kale_top,hold_slack_ns,0.006561
kale_top,max_delays_ns,1.25
kale_top,period_ns,1.25
kale_top,power_mw,456.657
kale_top,setup_slack_ns,0.076174
kale_top,synth_cells,7441
kale_top,timed_endpoints,13594
kale_top,wire_length_um,508515
