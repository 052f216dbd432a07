name,figure,value
fra_phy,bench_group_blocks_per_us,6250
fra_phy,cell_area_um2,1216.67
fra_phy,core_area_um2,2134.98
fra_phy,die_area_um2,2339.33
fra_phy,excepted_endpoints,732
fra_phy,exceptions,23
fra_phy,hold_slack_ns,0.006051
fra_phy,max_delays_ns,5.67647
fra_phy,period_ns,0.94118
fra_phy,power_mw,2.12046
fra_phy,setup_slack_ns,0.008662
fra_phy,synth_cells,6307
fra_phy,timed_endpoints,7068
fra_phy,wire_length_um,39095.6
fra_phy_rpf,bench_group_blocks_per_us,6250
fra_phy_rpf,cell_area_um2,1611.72
fra_phy_rpf,core_area_um2,2838.55
fra_phy_rpf,die_area_um2,3076.73
fra_phy_rpf,excepted_endpoints,742
fra_phy_rpf,exceptions,23
fra_phy_rpf,hold_slack_ns,0.000862
fra_phy_rpf,max_delays_ns,5.67647
fra_phy_rpf,period_ns,0.94118
fra_phy_rpf,power_mw,2.27327
fra_phy_rpf,setup_slack_ns,0.023726
fra_phy_rpf,synth_cells,8354
fra_phy_rpf,timed_endpoints,9334
fra_phy_rpf,wire_length_um,58718.1
fra_top,bench_group_blocks_per_us,6250
fra_top,cell_area_um2,14220.4
fra_top,core_area_um2,58167
fra_top,die_area_um2,59379.1
fra_top,excepted_endpoints,3952
fra_top,exceptions,20
fra_top,hold_slack_ns,0.008183
fra_top,max_delays_ns,17.1471
fra_top,period_ns,0.94118
fra_top,power_mw,67.1372
fra_top,setup_slack_ns,0.012062
fra_top,synth_cells,74328
fra_top,timed_endpoints,59672
fra_top,wire_length_um,1.16898e+06
fra_top_rpf,bench_group_blocks_per_us,6250
fra_top_rpf,cell_area_um2,11142.3
fra_top_rpf,core_area_um2,58167
fra_top_rpf,die_area_um2,59379.1
fra_top_rpf,excepted_endpoints,3952
fra_top_rpf,exceptions,20
fra_top_rpf,hold_slack_ns,0.004747
fra_top_rpf,max_delays_ns,17.1471
fra_top_rpf,period_ns,0.94118
fra_top_rpf,power_mw,66.7523
fra_top_rpf,setup_slack_ns,0.018126
fra_top_rpf,synth_cells,60267
fra_top_rpf,timed_endpoints,54696
fra_top_rpf,wire_length_um,981312
