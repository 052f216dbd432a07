name,figure,value
fra_phy,cell_area_um2,1429.09
fra_phy,core_area_um2,2491.43
fra_phy,die_area_um2,2719.11
fra_phy,excepted_endpoints,740
fra_phy,exceptions,22
fra_phy,hold_slack_ns,0.002746
fra_phy,max_delays_ns,2.94118
fra_phy,period_ns,0.94118
fra_phy,setup_slack_ns,0.002307
fra_phy,synth_cells,6462
fra_phy,timed_endpoints,9398
fra_phy,wire_length_um,53413.7
