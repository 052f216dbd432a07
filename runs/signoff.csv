name,figure,value
fra_phy,bench_group_blocks_per_us,6250
fra_phy,cell_area_um2,1627.13
fra_phy,core_area_um2,2836.68
fra_phy,die_area_um2,3079.3
fra_phy,excepted_endpoints,740
fra_phy,exceptions,22
fra_phy,hold_slack_ns,0.007479
fra_phy,max_delays_ns,2.94118
fra_phy,period_ns,0.94118
fra_phy,power_mw,2.32541
fra_phy,setup_slack_ns,0.005093
fra_phy,synth_cells,8362
fra_phy,timed_endpoints,9322
fra_phy,wire_length_um,57626.9
fra_top,bench_group_blocks_per_us,6250
fra_top,cell_area_um2,11618.2
fra_top,core_area_um2,58075.5
fra_top,die_area_um2,59243.8
fra_top,excepted_endpoints,3920
fra_top,exceptions,18
fra_top,hold_slack_ns,0.005198
fra_top,max_delays_ns,2.94118
fra_top,period_ns,0.94118
fra_top,power_mw,100.768
fra_top,setup_slack_ns,-0.046906
fra_top,synth_cells,59881
fra_top,timed_endpoints,54512
fra_top,wire_length_um,851168
