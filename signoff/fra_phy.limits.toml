kind = "block"
kit = "asap7"
cells = 36000                       # twice the planned 18,000

[limits]
ir_drop_pct = 1.0                   # the partition's share of 3%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.94118                 # 1.0625 GHz
uncertainty_ns = [0.008, 0.02824]   # 8 ps hold, 3% setup

[[timing.clock]]
name = ["phy_clk*"]
modes = ["func"]
period_ns = 1.27987                 # 781.25 MHz at +100 ppm
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "die_area_um2"
max = 3100.0                        # 43.2 x 71.3 um at 58% utilization
