name,figure,value
graphcut,bench_sweep_cycles,1055
graphcut,cell_area_um2,154945
graphcut,core_area_um2,4.49372e+06
graphcut,die_area_um2,4.54384e+06
graphcut,excepted_endpoints,18
graphcut,exceptions,8
graphcut,hold_slack_ns,0.022927
graphcut,max_delays_ns,73.9251
graphcut,period_ns,12
graphcut,power_mw,145.307
graphcut,setup_slack_ns,0.890543
graphcut,synth_cells,7366
graphcut,timed_endpoints,12915
graphcut,wire_length_um,1.5206e+06
graphcut_low_power,bench_sweep_cycles,1055
graphcut_low_power,cell_area_um2,152321
graphcut_low_power,core_area_um2,4.49372e+06
graphcut_low_power,die_area_um2,4.54384e+06
graphcut_low_power,excepted_endpoints,26
graphcut_low_power,exceptions,8
graphcut_low_power,hold_slack_ns,0.121626
graphcut_low_power,max_delays_ns,68.7688
graphcut_low_power,period_ns,12
graphcut_low_power,power_mw,134.691
graphcut_low_power,setup_slack_ns,0.666618
graphcut_low_power,synth_cells,7408
graphcut_low_power,timed_endpoints,13079
graphcut_low_power,wire_length_um,1.53318e+06
graphcut_tile_id,bench_sweep_cycles,1055
graphcut_tile_id,cell_area_um2,156917
graphcut_tile_id,core_area_um2,4.49372e+06
graphcut_tile_id,die_area_um2,4.54384e+06
graphcut_tile_id,excepted_endpoints,18
graphcut_tile_id,exceptions,8
graphcut_tile_id,hold_slack_ns,0.018101
graphcut_tile_id,max_delays_ns,74.019
graphcut_tile_id,period_ns,12
graphcut_tile_id,power_mw,145.571
graphcut_tile_id,setup_slack_ns,0.928845
graphcut_tile_id,synth_cells,7408
graphcut_tile_id,timed_endpoints,13059
graphcut_tile_id,wire_length_um,1.54187e+06
push_partition,bench_sweep_cycles,1055
push_partition,cell_area_um2,132879
push_partition,core_area_um2,230916
push_partition,die_area_um2,242515
push_partition,excepted_endpoints,0
push_partition,exceptions,4
push_partition,hold_slack_ns,0.039166
push_partition,period_ns,12
push_partition,power_mw,9.20007
push_partition,setup_slack_ns,0.484661
push_partition,synth_cells,7563
push_partition,timed_endpoints,14974
push_partition,wire_length_um,303231
push_partition_low_power,bench_sweep_cycles,1055
push_partition_low_power,cell_area_um2,127482
push_partition_low_power,core_area_um2,230916
push_partition_low_power,die_area_um2,242580
push_partition_low_power,excepted_endpoints,0
push_partition_low_power,exceptions,4
push_partition_low_power,hold_slack_ns,0.053678
push_partition_low_power,period_ns,12
push_partition_low_power,power_mw,7.52635
push_partition_low_power,setup_slack_ns,0.388229
push_partition_low_power,synth_cells,7563
push_partition_low_power,timed_endpoints,14974
push_partition_low_power,wire_length_um,295190
