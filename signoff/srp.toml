# ------------------------------------------------------------------------------
# srp.toml : sign-off configuration of the srp block
# ------------------------------------------------------------------------------

include = "signoff/srp.limits.toml"
design  = "design.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/srp/1_synth.v"
odb   = "build/srp/7_final.odb"
gds   = "build/srp/7_final.gds"

# ------------------------------------------------------------------------------
# Platform: the seven-layer copy written by the set-up script
# ------------------------------------------------------------------------------

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srp_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The abstract and the timing models are committed under views/ and must
# equal the ones that make views has just built from the routed database.
[[rebuilt]]
committed = "views/srp.lef"
built     = "build/srp/views/srp.lef"

[[rebuilt]]
committed = "views/srp_*.lib"
built     = "build/srp/views/srp_*.lib"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement"

# ------------------------------------------------------------------------------
# Port budgets that the specification leaves to the block
# ------------------------------------------------------------------------------

# Resets come from the chip's reset controller; rst_n takes the core domain's
# longest budget and axi_rst_n the AXI4-Lite budget.
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.470]

[[timing.port]]
name     = "axi_rst_n"
input_ns = [0.0, 1.040]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Functional interfaces keep their budgets in shift mode.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "rw_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "rc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 1.040]
output_ns = [0.0, 1.040]

[[timing.port]]
name     = "*"
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 4

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite answers are OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what   = "constant_output"
names  = ["rc_data[46]", "rc_data[47]", "rc_data[48]", "rc_data[49]", "rc_data[50]", "rc_data[51]",
          "rc_data[52]", "rc_data[53]", "rc_data[54]", "rc_data[55]", "rc_data[56]", "rc_data[57]",
          "rc_data[58]", "rc_data[59]", "rc_data[60]", "rc_data[61]", "rc_data[62]", "rc_data[63]"]
reason = "bits 62 to 46 of the recirculation request are reserved as 0 and bit 63, the beat type of the descriptor, is 1"

[[allow]]
what   = "constant_output"
names  = ["rw_data[163]", "rw_data[211]", "rw_data[212]", "rw_data[213]", "rw_data[214]", "rw_data[215]",
          "rw_data[216]", "rw_data[217]", "rw_data[218]", "rw_data[219]", "rw_data[220]", "rw_data[221]",
          "rw_data[222]", "rw_data[223]"]
reason = "bits 223 to 211 of the result are reserved as 0, and no result code reaches 8, so bit 3 of the code field (bit 163) is 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and the slave ignores address bits 1 and 0"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The sustained-workload figure is taken over the saturated window of the
# workload run, which ends before its idle stretch.
[power]
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"

# The package bumps stand on a 40 um grid, VDD and VSS alternating, and feed
# the M7 straps under their pads.
# bump sources: written by flow/scripts/bump_sources.tcl from the grid, do not edit
sources.VDD = [["M7", 28.304, 20.000], ["M7", 26.000, 20.000], ["M7", 23.696, 20.000], ["M7", 21.392, 20.000], ["M7", 19.088, 20.000], ["M7", 14.480, 20.000], ["M7", 29.264, 20.000], ["M7", 20.560, 20.000], ["M7", 11.856, 20.000], ["M7", 28.304, 100.000], ["M7", 26.000, 100.000], ["M7", 23.696, 100.000], ["M7", 21.392, 100.000], ["M7", 19.088, 100.000], ["M7", 14.480, 100.000], ["M7", 29.264, 100.000], ["M7", 20.560, 100.000], ["M7", 11.856, 100.000], ["M7", 69.776, 60.000], ["M7", 67.472, 60.000], ["M7", 65.168, 60.000], ["M7", 62.864, 60.000], ["M7", 60.560, 60.000], ["M7", 58.256, 60.000], ["M7", 53.648, 60.000], ["M7", 64.080, 60.000], ["M7", 55.376, 60.000], ["M7", 69.776, 140.000], ["M7", 67.472, 140.000], ["M7", 65.168, 140.000], ["M7", 62.864, 140.000], ["M7", 60.560, 140.000], ["M7", 58.256, 140.000], ["M7", 53.648, 140.000], ["M7", 64.080, 140.000], ["M7", 55.376, 140.000], ["M7", 109.072, 20.000], ["M7", 106.768, 20.000], ["M7", 104.464, 20.000], ["M7", 102.160, 20.000], ["M7", 99.856, 20.000], ["M7", 97.552, 20.000], ["M7", 95.248, 20.000], ["M7", 92.944, 20.000], ["M7", 107.600, 20.000], ["M7", 98.896, 20.000], ["M7", 90.192, 20.000], ["M7", 109.072, 100.000], ["M7", 106.768, 100.000], ["M7", 104.464, 100.000], ["M7", 102.160, 100.000], ["M7", 99.856, 100.000], ["M7", 97.552, 100.000], ["M7", 95.248, 100.000], ["M7", 92.944, 100.000], ["M7", 107.600, 100.000], ["M7", 98.896, 100.000], ["M7", 90.192, 100.000], ["M7", 149.392, 60.000], ["M7", 144.784, 60.000], ["M7", 140.176, 60.000], ["M7", 135.568, 60.000], ["M7", 142.416, 60.000], ["M7", 133.712, 60.000], ["M7", 149.392, 140.000], ["M7", 144.784, 140.000], ["M7", 140.176, 140.000], ["M7", 135.568, 140.000], ["M7", 142.416, 140.000], ["M7", 133.712, 140.000], ["M7", 170.128, 20.000], ["M7", 185.936, 20.000], ["M7", 177.232, 20.000], ["M7", 170.128, 100.000], ["M7", 185.936, 100.000], ["M7", 177.232, 100.000], ["M7", 227.216, 60.000], ["M7", 222.608, 60.000], ["M7", 218.000, 60.000], ["M7", 215.696, 60.000], ["M7", 213.392, 60.000], ["M7", 211.088, 60.000], ["M7", 229.456, 60.000], ["M7", 220.752, 60.000], ["M7", 212.048, 60.000], ["M7", 227.216, 140.000], ["M7", 222.608, 140.000], ["M7", 218.000, 140.000], ["M7", 215.696, 140.000], ["M7", 213.392, 140.000], ["M7", 211.088, 140.000], ["M7", 229.456, 140.000], ["M7", 220.752, 140.000], ["M7", 212.048, 140.000]]
sources.VSS = [["M7", 27.152, 60.000], ["M7", 22.544, 60.000], ["M7", 17.936, 60.000], ["M7", 13.328, 60.000], ["M7", 24.912, 60.000], ["M7", 16.208, 60.000], ["M7", 27.152, 140.000], ["M7", 22.544, 140.000], ["M7", 17.936, 140.000], ["M7", 13.328, 140.000], ["M7", 24.912, 140.000], ["M7", 16.208, 140.000], ["M7", 66.320, 20.000], ["M7", 61.712, 20.000], ["M7", 57.104, 20.000], ["M7", 52.496, 20.000], ["M7", 50.192, 20.000], ["M7", 68.432, 20.000], ["M7", 59.728, 20.000], ["M7", 51.024, 20.000], ["M7", 66.320, 100.000], ["M7", 61.712, 100.000], ["M7", 57.104, 100.000], ["M7", 52.496, 100.000], ["M7", 50.192, 100.000], ["M7", 68.432, 100.000], ["M7", 59.728, 100.000], ["M7", 51.024, 100.000], ["M7", 105.616, 60.000], ["M7", 101.008, 60.000], ["M7", 96.400, 60.000], ["M7", 91.792, 60.000], ["M7", 103.248, 60.000], ["M7", 94.544, 60.000], ["M7", 105.616, 140.000], ["M7", 101.008, 140.000], ["M7", 96.400, 140.000], ["M7", 91.792, 140.000], ["M7", 103.248, 140.000], ["M7", 94.544, 140.000], ["M7", 148.240, 20.000], ["M7", 145.936, 20.000], ["M7", 143.632, 20.000], ["M7", 141.328, 20.000], ["M7", 139.024, 20.000], ["M7", 136.720, 20.000], ["M7", 134.416, 20.000], ["M7", 146.768, 20.000], ["M7", 138.064, 20.000], ["M7", 148.240, 100.000], ["M7", 145.936, 100.000], ["M7", 143.632, 100.000], ["M7", 141.328, 100.000], ["M7", 139.024, 100.000], ["M7", 136.720, 100.000], ["M7", 134.416, 100.000], ["M7", 146.768, 100.000], ["M7", 138.064, 100.000], ["M7", 171.280, 60.000], ["M7", 181.584, 60.000], ["M7", 172.880, 60.000], ["M7", 171.280, 140.000], ["M7", 181.584, 140.000], ["M7", 172.880, 140.000], ["M7", 228.368, 20.000], ["M7", 226.064, 20.000], ["M7", 223.760, 20.000], ["M7", 221.456, 20.000], ["M7", 219.152, 20.000], ["M7", 214.544, 20.000], ["M7", 225.104, 20.000], ["M7", 216.400, 20.000], ["M7", 228.368, 100.000], ["M7", 226.064, 100.000], ["M7", 223.760, 100.000], ["M7", 221.456, 100.000], ["M7", 219.152, 100.000], ["M7", 214.544, 100.000], ["M7", 225.104, 100.000], ["M7", 216.400, 100.000]]
# end of bump sources
