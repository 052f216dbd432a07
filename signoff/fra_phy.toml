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
