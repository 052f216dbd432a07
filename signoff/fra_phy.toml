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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_efifo.core_flush", "u_efifo.phy_flush", "u_efifo.read_gray", "u_efifo.u_core_flush_sync.stage[1]", "u_efifo.write_gray"]
reason = "FIFO Gray pointers, each changing one bit a step, and the two sides' flush flags and echo"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous core reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["phy_rst_n"]
to = ["u_phy_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous PHY reset pin into its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_efifo.g_entry[*].entry"]
to = ["u_phy_out.phy_data"]
reason = "FIFO words are written before the write pointer that covers them crosses, and read only below the synchronized write pointer"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wdata[6]", "cfg_wdata[7]"]
reason = "the configuration bus carries the top's 32-bit register word, of which the partition's registers use bits 16:8 and 5:0"
