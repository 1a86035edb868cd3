name,figure,value
mts_part,bench_channel_msps,68.62
mts_part,bench_idle_end_ns,46214.7
mts_part,bench_idle_start_ns,44014.2
mts_part,bench_sustained_end_ns,43996.5
mts_part,bench_sustained_start_ns,17778.3
mts_part,cell_area_um2,2627.11
mts_part,core_area_um2,3715.8
mts_part,die_area_um2,20752
mts_part,excepted_endpoints,0
mts_part,exceptions,2
mts_part,hold_slack_ns,0.012256
mts_part,period_ns,0.8888
mts_part,power_mw,51.6605
mts_part,setup_slack_ns,0.043888
mts_part,synth_cells,12564
mts_part,timed_endpoints,19428
mts_part,wire_length_um,229133
troilite_mts,bench_channel_msps,68.62
troilite_mts,bench_idle_end_ns,46214.7
troilite_mts,bench_idle_start_ns,44014.2
troilite_mts,bench_sustained_end_ns,43996.5
troilite_mts,bench_sustained_start_ns,17778.3
troilite_mts,cell_area_um2,4618.1
troilite_mts,core_area_um2,132047
troilite_mts,die_area_um2,135771
troilite_mts,excepted_endpoints,584
troilite_mts,exceptions,10
troilite_mts,hold_slack_ns,0.015995
troilite_mts,max_delays_ns,0.8888
troilite_mts,period_ns,0.8888
troilite_mts,power_mw,229.833
troilite_mts,setup_slack_ns,0.042092
troilite_mts,synth_cells,18088
troilite_mts,timed_endpoints,33568
troilite_mts,wire_length_um,403156
