include = "signoff/fra_phy.limits.toml"
design = "designs/fra_phy.json"

[files]
synth = "build/synth/fra_phy/fra_phy.v"
def = "build/flow/fra_phy/results/asap7/fra_phy/base/6_final.def"
gds = "build/flow/fra_phy/results/asap7/fra_phy/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fra_phy_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fra_phy_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The core-side ports are flop to flop through the top, which keeps three
# quarters of the period; the partition's share is the rest.
[[timing.port]]
name = ["blk_*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.7058]

[[timing.port]]
name = ["dmd_*", "cfg_ack", "cfg_rdata*", "part_ready"]
modes = ["func"]
output_ns = [0.0, 0.7058]

[[timing.port]]
name = ["pcs_ready"]
modes = ["func"]
input_ns = [0.0, 0.51]

[[timing.port]]
name = ["phy_data*"]
modes = ["func"]
output_ns = [0.0, 0.45]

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
