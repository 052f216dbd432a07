include = "signoff/fra_top.limits.toml"
design = "designs/fra_top.json"

[files]
synth = "build/synth/fra_top/fra_top.v"
def = "build/flow/fra_top/results/asap7/fra_top/base/6_final.def"
gds = "build/flow/fra_top/results/asap7/fra_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fra_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fra_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fra_phy"
lef = "build/flow/fra_phy/abstract/fra_phy.lef"
gds = "build/flow/fra_phy/results/asap7/fra_phy/base/6_final.gds"
lib = { slow = "build/flow/fra_phy/abstract/fra_phy_slow.lib", typical = "build/flow/fra_phy/abstract/fra_phy_typical.lib", fast = "build/flow/fra_phy/abstract/fra_phy_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
