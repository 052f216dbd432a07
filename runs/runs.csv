run,level,rtl,stage reached,setup WNS core_clk (ps),TNS core_clk (ps),hold worst (ps),overflow,DRC,std-cell area (um2),cells,record
synth_first,fra_phy,27346b0,synthesis,-10 (estimate),,,,,863.7,5052,synth_first.rst
synth_first,fra_top,27346b0,synthesis,+1 (estimate),,,,,8567.6,60748,synth_first.rst
placement_first,fra_phy,27346b0,detailed placement,+75.1,0,+19.5 (ideal clock),0.099,,1038.5,5665,placement_first.rst
placement_first_unrepaired,fra_top,27346b0,detailed placement,-240.7,-31031,+32.1 (ideal clock),0.100,,10694.0,74979,placement_first.rst
placement_first,fra_top,27346b0,detailed placement,+35.1,0,+37.4 (ideal clock),0.100,,10840.4,76007,placement_first.rst
cts_trial,fra_phy,27346b0,clock tree,-2.2,,-19.4,,,1158.4,,cts_trial.rst
cts_trial,fra_top,27346b0,clock tree,+3.2,,+10.8,,,12123.3,,cts_trial.rst
placement_rerun,fra_phy,c768e94,detailed placement,+75.1,0,+19.5 (ideal clock),0.099,,1038.5,5665,placement_first.rst
placement_rerun,fra_top,c768e94,detailed placement,+32.6,0,+37.6 (ideal clock),0.099,,10705.0,75236,placement_first.rst
early_signoff,fra_phy,c768e94,placement (constraints only),,,,,,,,early_signoff.rst
early_signoff,fra_top,c768e94,placement (constraints only),,,,,,,,early_signoff.rst
phy_layout,fra_phy,502677b,synthesis (depth 24),,,,,,1135.4,6453,phy_layout.rst
phy_layout,fra_phy,502677b,detailed placement,+75.7,0,-0.7 (ideal clock),0.099,,1368.0,7225,phy_layout.rst
phy_layout,fra_phy,502677b,clock tree,+0.2,0,+4.3,,,1422.0,,phy_layout.rst
phy_layout,fra_phy,502677b,global route,-1.5,-2.5,+2.5,0,,1429.1,,phy_layout.rst
phy_layout,fra_phy,502677b,detailed route,+7.4,0,+6.0,0,0,1429.1,,phy_layout.rst
phy_layout,fra_phy,502677b,ECO and GDS (sign-off),+2.3,0,+2.7,0,0,1429.1,7746,phy_layout.rst
cts_one_tree,fra_top,502677b,clock tree,+2.9,0,-28.6 (24 ingress inputs at FF),,,11149.5,79243,cts_one_tree.rst
route_first,fra_top,502677b,detailed route (stopped),,,,7732,69269,,,route_top.rst
route_tall,fra_top,502677b,detailed route,+2.9 (global route),0,,2087,42,,,route_top.rst
route_south_rows,fra_top,598fc7e,detailed route,,,,,0,13771.1,,route_top.rst
eco_final,fra_top,598fc7e,ECO and GDS,+0.4,0,-28.8,,0,10962.8,,route_top.rst
signoff_phy,fra_phy,3e82e3a,sign-off (whole run),+5.1,0,+7.5,0,0,1627.1,8362,signoff_phy.rst
signoff_top,fra_top,598fc7e,sign-off (whole run),-4.4,-7.3,-33.2,,10 (drc),10962.8,78080,signoff_top.rst
top_grid_hold,fra_top,598fc7e,ECO and GDS (partial sign-off),+9.6 (worst of all clocks),0,+5.2,,0 (drc),11618.2,86091,top_grid_hold.rst
signoff_top_final,fra_top,598fc7e,sign-off (whole run),-46.9 (shift; func met),-93.0,+5.2,0,0,11618.0,59881,signoff_top_final.rst
outline_3to1,fra_phy,de23484,ECO and GDS (whole sign-off),+1.1 (flow),0,+2.5 (flow),0,0,1632.8,8357,closure_3to1.rst
outline_3to1,fra_top,e0cfdbc,detailed placement,+31.6,0,+20.5 (ideal clock),,,10584.3,73712,closure_3to1.rst
outline_3to1,fra_top,e0cfdbc,ECO and GDS (sign-off slack and electrical),+36.6,0,+4.4,2432 tiles (global route),0,11458.4,,closure_3to1.rst
m7_stripes,fra_top,e0cfdbc with the stripe hook,ECO and GDS (sign-off slack and electrical),-138.0,-7481,+5.7,,0,,,m7_reservation.rst
release,fra_phy,5e1a775,sign-off (whole run and --release),+2.2,0,+2.3,0,0,1632.8,8357,release_1_0.rst
release,fra_top,a56c77d,sign-off (whole run),+0.8,0,+4.6,,0,11649.0,59753,release_1_0.rst
lane_bands,fra_top,2ef4921 with the lane regions,global route (own estimate),-265.6,-80400,,,,,,lane_columns.rst
m7_second,fra_top,d67c2d1 RTL with the stripe hook in a trial clone,ECO and GDS (sign-off timing groups),+9.5,0,-1.6,,,,,m7_reservation.rst
m7_second_fixed,fra_top,57600df flow in a trial clone,ECO with the last fixes (sign-off timing groups),+9.6,0,+8.2,,,,,m7_reservation.rst
release_57600df,fra_top,57600df,sign-off (whole run),+9.6,0,+8.2,,0,11340.3,60052,release_1_0.rst
release_1_0,fra_phy,5dce4f4,sign-off (whole run and --release),+2.2,0,+2.3,0,0,1632.8,8357,release_1_0.rst
release_1_0,fra_top,5dce4f4,sign-off (whole run and --release),+9.6,0,+8.2,,0,11340.3,60052,release_1_0.rst
phy_hold_1_1,fra_phy,91e5398,sign-off (whole run),+26.9,0,+1.0,,0,1608.7,8357,phy_hold.rst
release_1_1_091a56b,fra_top,091a56b,sign-off (power clocks electrical slack),-122.4,-4064,,,,,59876,release_1_1.rst
release_1_1,fra_phy,83d6520,sign-off (whole run),+26.9,0,+1.0,0,0,1608.7,8357,release_1_1.rst
release_1_1,fra_top,83d6520,sign-off (whole run; fails setup clocks electrical),-124.6,-4017,+3.5,,0,11366.2,59876,release_1_1.rst
setup_attempt_1,fra_top,83d6520,routed stage (flow extraction; estimates from extraction rules),+0.25,0,+10.1,,,11033.7,,release_1_1.rst
setup_attempt_2,fra_top,4efe57c,routed stage (flow extraction; trunk layers on top of attempt 1),+1.8,0,+6.8,,,10807.8,,release_1_1.rst
setup_attempt_2,fra_phy,4efe57c,final (flow extraction),+21.0,,+4.6,,,1598.4,,release_1_1.rst
release_1_1_7ebcd40,fra_top,7ebcd40,sign-off (whole run; fails stale pending rows electrical own skew and partition utilization),+15.6,0,+4.2,,0,10830.2,60024,release_1_1.rst
release_1_1_f578868,fra_phy,f578868,sign-off (whole run),+26.9,0,+1.0,0,0,1608.7,8357,release_1_1.rst
release_1_1_f578868,fra_top,f578868,sign-off (whole run; recorded run fails levels by run order),+15.7,0,+5.1,,0,11141.3,59876,release_1_1.rst
release_1_1_f0359c4,fra_phy,f0359c4,sign-off (recorded and release runs pass),+26.9,0,+1.0,0,0,1608.7,8357,release_1_1.rst
release_1_1_f0359c4,fra_top,f0359c4,sign-off (recorded and release runs pass),+15.7,0,+5.1,,0,11141.3,59876,release_1_1.rst
release_1_2_bc8a032,fra_phy,bc8a032,ECO on the 1.1 routed layout and sign-off (recorded and release runs pass),+23.7,0,+0.9,0,0,1611.7,8354,release_1_2.rst
release_1_2_bc8a032,fra_top,bc8a032,ECO on the 1.1 routed layout and sign-off (recorded and release runs pass),+18.1,0,+4.7,,0,11142.3,60267,release_1_2.rst
layout_1_3_working,fra_phy,cdfd83d,sign-off of layout; logic and timing (structure failed on a stale allowance),+8.7,0,+6.1,0,0,1216.7,6307,release_1_3.rst
layout_1_3_working,fra_top,cdfd83d,sign-off of layout; logic and timing (power and ir not run: bench not written),+12.1,0,+8.2,,0,14220.4,74328,release_1_3.rst
layout_1_3_branch,fra_phy,8e290f7,sign-off of layout; logic and timing,+22.2,0,+5.4,0,0,1209.0,6307,release_1_3.rst
layout_1_3_branch,fra_top,7c84377,sign-off (slack failed min_period at the partition clock pins by 27.5 ps),,,,,,,74328,release_1_3.rst
release_1_3_0828863,fra_phy,0828863,sign-off (recorded and release runs pass),+8.7,0,+6.1,0,0,1216.7,6307,release_1_3.rst
release_1_3_0828863,fra_top,0828863,sign-off (recorded and release runs pass),+12.1,0,+8.2,,0,14220.4,74328,release_1_3.rst
