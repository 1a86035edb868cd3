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
