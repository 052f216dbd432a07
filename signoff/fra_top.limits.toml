kind = "block"
kit = "asap7"
cells = 120000                      # twice the 60,000 of trial synthesis

[limits]
ir_drop_pct = 2.0                   # the top's share of 3%

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 2.0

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
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["ing_valid*", "ing_client*", "ing_data*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["ing_ready*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["phy_data*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["pcs_ready*"]
modes = ["func"]
input_ns = [0.0, 0.51]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_group_blocks_per_us"
min = 6249.0                        # 8 x 781.25 MHz less 100 ppm

[[goal]]
figure = "die_area_um2"
max = 59500.0                       # outline at RTL freeze, 391.8 x 151.2 um
