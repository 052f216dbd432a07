include = "signoff/fra_top.limits.toml"
design = "designs/fra_top_rpf.json"

[files]
synth = "build/rpf/synth/fra_top/fra_top.v"
def = "build/rpf/eco/fra_top/results/asap7/fra_top/rpf/6_final.def"
gds = "build/rpf/eco/fra_top/results/asap7/fra_top/rpf/6_final.gds"

# RELEASE 1.2
# The ECO starts from the 1.1 routed layout, whose final DEF is the 1.1
# release's. The revision decode register is the patch's only new register.
[frozen]
start = "build/flow/fra_top/results/asap7/fra_top/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.select_revision*"]
reason = "select_revision is the new decode register of REVISION at 0x0002"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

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
lef = "build/rpf/views/fra_phy/fra_phy.lef"
gds = "build/rpf/eco/fra_phy/results/asap7/fra_phy/rpf/6_final.gds"
report = "build/signoff/fra_phy_rpf/report.json"
lib = { slow = "build/rpf/views/fra_phy/fra_phy_slow.lib", typical = "build/rpf/views/fra_phy/fra_phy_typical.lib", fast = "build/rpf/views/fra_phy/fra_phy_fast.lib" }

[power]
# BUMPS, written by make bumps from flow/scripts/bumps_top.tcl
# 9 columns from x = 11.46 um, 6 rows from y = 7.70 um, on a 422.93 x 140.40 um die
sources.VDD = [
    ["M9", 9.080, 7.700],
    ["M9", 9.080, 57.700],
    ["M9", 9.080, 107.700],
    ["M9", 63.080, 7.700],
    ["M9", 63.080, 57.700],
    ["M9", 63.080, 107.700],
    ["M9", 111.080, 7.700],
    ["M9", 111.080, 57.700],
    ["M9", 111.080, 107.700],
    ["M9", 159.080, 7.700],
    ["M9", 159.080, 57.700],
    ["M9", 159.080, 107.700],
    ["M9", 213.080, 7.700],
    ["M9", 213.080, 57.700],
    ["M9", 213.080, 107.700],
    ["M9", 261.080, 7.700],
    ["M9", 261.080, 57.700],
    ["M9", 261.080, 107.700],
    ["M9", 309.080, 7.700],
    ["M9", 309.080, 57.700],
    ["M9", 309.080, 107.700],
    ["M9", 363.080, 7.700],
    ["M9", 363.080, 57.700],
    ["M9", 363.080, 107.700],
    ["M9", 411.080, 7.700],
    ["M9", 411.080, 57.700],
    ["M9", 411.080, 107.700],
]
sources.VSS = [
    ["M9", 12.080, 32.700],
    ["M9", 12.080, 82.700],
    ["M9", 12.080, 132.700],
    ["M9", 60.080, 32.700],
    ["M9", 60.080, 82.700],
    ["M9", 60.080, 132.700],
    ["M9", 114.080, 32.700],
    ["M9", 114.080, 82.700],
    ["M9", 114.080, 132.700],
    ["M9", 162.080, 32.700],
    ["M9", 162.080, 82.700],
    ["M9", 162.080, 132.700],
    ["M9", 210.080, 32.700],
    ["M9", 210.080, 82.700],
    ["M9", 210.080, 132.700],
    ["M9", 264.080, 32.700],
    ["M9", 264.080, 82.700],
    ["M9", 264.080, 132.700],
    ["M9", 312.080, 32.700],
    ["M9", 312.080, 82.700],
    ["M9", 312.080, 132.700],
    ["M9", 360.080, 32.700],
    ["M9", 360.080, 82.700],
    ["M9", 360.080, 132.700],
    ["M9", 414.080, 32.700],
    ["M9", 414.080, 82.700],
    ["M9", 414.080, 132.700],
]
# END OF BUMPS

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.acknowledge", "u_reg_if.request"]
reason = "register port handshake: request into core_clk and acknowledge into reg_clk, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hold_address", "u_reg_if.hold_wdata", "u_reg_if.hold_write"]
to = ["u_reg_if.access_address", "u_reg_if.access_wdata", "u_reg_if.access_write"]
reason = "address, write data and the write flag are held stable from the request until the acknowledge, and taken in core_clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.answer"]
to = ["u_reg_if.reg_rdata"]
reason = "read data is held in core_clk from the acknowledge until the request falls, and taken in reg_clk after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous register port reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous core reset pin into its synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "phy_rst_n*"]
to = ["u_phy*.core_rst_n", "u_phy*.phy_rst_n"]
modes = ["func"]
reason = "the reset pins go straight to each partition, which synchronizes them in each of its domains; the partition's own sign-off checks those synchronizers"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_phy*.scan_out", "u_reg_if.*"]
to = ["u_phy*.scan_in", "scan_out"]
modes = ["func"]
reason = "scan chain ports and links carry data only in shift mode, where every flop runs on scan_clk; in functional mode scan_en holds every scan input unused, and the reg_clk chain ends on whichever register-port flop the scan order puts last, whose scan_out is bounded on core_clk"

# The root muxes leave each clock defined at its pin in the other mode,
# where case analysis stops it at the mux; these entries hold those
# definitions to the same figures as the clock's own mode.
[[timing.clock]]
name = ["scan_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = ["phy_clk*"]
modes = ["shift"]
period_ns = 1.27987
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# In shift each partition's PHY side takes scan_clk through its own mux,
# which its timing view shows as a clock at its phy_clk pin.
[[timing.clock]]
name = ["scan_clk_phy*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
