name,figure,value
so_cluster,bench_activity_from_ns,7.3
so_cluster,bench_activity_to_ns,4541.4
so_cluster,bench_cycles,5107
so_cluster,bench_intake_rate_pct,96.7
so_cluster,bench_pack_rate_pct,100
so_cluster,cell_area_um2,5126.31
so_cluster,core_area_um2,21950.6
so_cluster,die_area_um2,22274.6
so_cluster,excepted_endpoints,4
so_cluster,exceptions,3
so_cluster,hold_slack_ns,0.003167
so_cluster,period_ns,0.909
so_cluster,power_mw,37.3466
so_cluster,setup_slack_ns,-0.028081
so_cluster,synth_cells,31636
so_cluster,timed_endpoints,26410
so_cluster,wire_length_um,353964
