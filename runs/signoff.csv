name,figure,value
mts_part,bench_channel_msps,68.62
mts_part,bench_idle_end_ns,46214.7
mts_part,bench_idle_start_ns,44014.2
mts_part,bench_sustained_end_ns,43996.5
mts_part,bench_sustained_start_ns,17778.3
mts_part,cell_area_um2,2640.37
mts_part,core_area_um2,3966.87
mts_part,die_area_um2,21005.7
mts_part,excepted_endpoints,0
mts_part,exceptions,2
mts_part,hold_slack_ns,0.009547
mts_part,period_ns,0.8888
mts_part,power_mw,51.6842
mts_part,setup_slack_ns,0.0252
mts_part,synth_cells,12564
mts_part,timed_endpoints,19428
mts_part,wire_length_um,232419
mts_part_final,bench_channel_msps,68.62
mts_part_final,bench_idle_end_ns,46218.2
mts_part_final,bench_idle_start_ns,44017.8
mts_part_final,bench_sustained_end_ns,44000
mts_part_final,bench_sustained_start_ns,17780
mts_part_final,cell_area_um2,2940.87
mts_part_final,cells_over_base,1.12512
mts_part_final,cells_over_plan,0.523556
mts_part_final,core_area_um2,3966.87
mts_part_final,die_area_um2,21005.7
mts_part_final,excepted_endpoints,0
mts_part_final,exceptions,2
mts_part_final,hold_slack_ns,0.013408
mts_part_final,period_ns,0.8888
mts_part_final,power_mw,52.0495
mts_part_final,setup_slack_ns,0.040932
mts_part_final,synth_cells,14136
mts_part_final,timed_endpoints,20880
mts_part_final,wire_length_um,250422
troilite_mts,bench_channel_msps,68.62
troilite_mts,bench_idle_end_ns,46214.7
troilite_mts,bench_idle_start_ns,44014.2
troilite_mts,bench_sustained_end_ns,43996.5
troilite_mts,bench_sustained_start_ns,17778.3
troilite_mts,cell_area_um2,4227.44
troilite_mts,core_area_um2,133105
troilite_mts,die_area_um2,136832
troilite_mts,excepted_endpoints,660
troilite_mts,exceptions,10
troilite_mts,hold_slack_ns,0.009683
troilite_mts,max_delays_ns,0.8888
troilite_mts,period_ns,0.8888
troilite_mts,power_mw,229.813
troilite_mts,setup_slack_ns,0.071557
troilite_mts,synth_cells,18137
troilite_mts,timed_endpoints,33666
troilite_mts,wire_length_um,411363
troilite_mts_final,bench_channel_msps,68.62
troilite_mts_final,bench_idle_end_ns,46218.2
troilite_mts_final,bench_idle_start_ns,44017.8
troilite_mts_final,bench_sustained_end_ns,44000
troilite_mts_final,bench_sustained_start_ns,17780
troilite_mts_final,cell_area_um2,4912.95
troilite_mts_final,cells_over_base,1.16348
troilite_mts_final,cells_over_plan,1.74008
troilite_mts_final,core_area_um2,133105
troilite_mts_final,die_area_um2,136832
troilite_mts_final,excepted_endpoints,980
troilite_mts_final,exceptions,10
troilite_mts_final,hold_slack_ns,0.013078
troilite_mts_final,max_delays_ns,0.8888
troilite_mts_final,period_ns,0.8888
troilite_mts_final,power_mw,231.473
troilite_mts_final,setup_slack_ns,0.024201
troilite_mts_final,synth_cells,20881
troilite_mts_final,timed_endpoints,39256
troilite_mts_final,wire_length_um,453137
