name,figure,value
fra_phy,bench_group_blocks_per_us,6250
fra_phy,cell_area_um2,1608.66
fra_phy,core_area_um2,2838.55
fra_phy,die_area_um2,3076.73
fra_phy,excepted_endpoints,740
fra_phy,exceptions,23
fra_phy,hold_slack_ns,0.000984
fra_phy,max_delays_ns,5.67647
fra_phy,period_ns,0.94118
fra_phy,power_mw,2.27086
fra_phy,setup_slack_ns,0.026859
fra_phy,synth_cells,8357
fra_phy,timed_endpoints,9322
fra_phy,wire_length_um,58603.8
fra_top,bench_group_blocks_per_us,6250
fra_top,cell_area_um2,11141.3
fra_top,core_area_um2,58167
fra_top,die_area_um2,59379.1
fra_top,excepted_endpoints,3952
fra_top,exceptions,20
fra_top,hold_slack_ns,0.005108
fra_top,max_delays_ns,17.1471
fra_top,period_ns,0.94118
fra_top,power_mw,66.7302
fra_top,setup_slack_ns,0.015655
fra_top,synth_cells,59876
fra_top,timed_endpoints,54676
fra_top,wire_length_um,981215
