# ------------------------------------------------------------------------------
# srp_1120.toml : sign-off of the 893 ps speed grade
# ------------------------------------------------------------------------------

include = "signoff/srp_1120.limits.toml"
design  = "signoff/srp_1120.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/srp_1120/1_synth.v"
odb   = "build/srp_1120/7_final.odb"
gds   = "build/srp_1120/7_final.gds"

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
sdc  = ["constraints/srp_1120_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srp_1120_shift.sdc"]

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
committed = "views/srp_1120/srp.lef"
built     = "build/srp_1120/views/srp.lef"

[[rebuilt]]
committed = "views/srp_1120/srp_*.lib"
built     = "build/srp_1120/views/srp_*.lib"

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
input_ns = [0.0, 0.446]

[[timing.port]]
name     = "axi_rst_n"
input_ns = [0.0, 0.985]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.446]
output_ns = [0.0, 0.446]

# The shift clock stays at the tester's 10 ns, so the scan ports keep the
# 3 ns that the chip's pads and test routing take of it.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Functional interfaces keep their 893 ps budgets in shift mode.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = "rw_*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = "rc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.446]
output_ns = [0.0, 0.446]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.985]
output_ns = [0.0, 0.985]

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
workload = "test=workload,period_ns=0.893"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"

# The package bumps stand on a 40 um grid, VDD and VSS alternating, and feed
# the M7 straps under their pads.
# bump sources: written by flow/scripts/bump_sources.tcl from the grid, do not edit
sources.VDD = [["M7", 28.496, 20.000], ["M7", 26.192, 20.000], ["M7", 23.888, 20.000], ["M7", 21.584, 20.000], ["M7", 19.280, 20.000], ["M7", 16.976, 20.000], ["M7", 14.672, 20.000], ["M7", 12.368, 20.000], ["M7", 29.072, 100.000], ["M7", 27.920, 100.000], ["M7", 26.768, 100.000], ["M7", 25.616, 100.000], ["M7", 24.464, 100.000], ["M7", 23.312, 100.000], ["M7", 22.160, 100.000], ["M7", 21.008, 100.000], ["M7", 19.856, 100.000], ["M7", 18.704, 100.000], ["M7", 17.552, 100.000], ["M7", 16.400, 100.000], ["M7", 15.248, 100.000], ["M7", 14.096, 100.000], ["M7", 12.944, 100.000], ["M7", 28.496, 100.000], ["M7", 26.192, 100.000], ["M7", 23.888, 100.000], ["M7", 21.584, 100.000], ["M7", 19.280, 100.000], ["M7", 16.976, 100.000], ["M7", 14.672, 100.000], ["M7", 12.368, 100.000], ["M7", 69.392, 60.000], ["M7", 68.240, 60.000], ["M7", 67.088, 60.000], ["M7", 65.936, 60.000], ["M7", 64.784, 60.000], ["M7", 63.632, 60.000], ["M7", 62.480, 60.000], ["M7", 61.328, 60.000], ["M7", 60.176, 60.000], ["M7", 59.024, 60.000], ["M7", 57.872, 60.000], ["M7", 56.720, 60.000], ["M7", 55.568, 60.000], ["M7", 54.416, 60.000], ["M7", 53.264, 60.000], ["M7", 52.112, 60.000], ["M7", 50.960, 60.000], ["M7", 69.968, 60.000], ["M7", 67.664, 60.000], ["M7", 65.360, 60.000], ["M7", 63.056, 60.000], ["M7", 60.752, 60.000], ["M7", 58.448, 60.000], ["M7", 56.144, 60.000], ["M7", 53.840, 60.000], ["M7", 51.536, 60.000], ["M7", 69.968, 140.000], ["M7", 67.664, 140.000], ["M7", 65.360, 140.000], ["M7", 63.056, 140.000], ["M7", 60.752, 140.000], ["M7", 58.448, 140.000], ["M7", 56.144, 140.000], ["M7", 53.840, 140.000], ["M7", 51.536, 140.000], ["M7", 109.136, 20.000], ["M7", 106.832, 20.000], ["M7", 104.528, 20.000], ["M7", 102.224, 20.000], ["M7", 99.920, 20.000], ["M7", 97.616, 20.000], ["M7", 95.312, 20.000], ["M7", 93.008, 20.000], ["M7", 90.704, 20.000], ["M7", 109.136, 100.000], ["M7", 106.832, 100.000], ["M7", 104.528, 100.000], ["M7", 102.224, 100.000], ["M7", 99.920, 100.000], ["M7", 97.616, 100.000], ["M7", 95.312, 100.000], ["M7", 93.008, 100.000], ["M7", 90.704, 100.000], ["M7", 148.304, 60.000], ["M7", 146.000, 60.000], ["M7", 143.696, 60.000], ["M7", 141.392, 60.000], ["M7", 139.088, 60.000], ["M7", 136.784, 60.000], ["M7", 134.480, 60.000], ["M7", 132.176, 60.000], ["M7", 148.304, 140.000], ["M7", 146.000, 140.000], ["M7", 143.696, 140.000], ["M7", 141.392, 140.000], ["M7", 139.088, 140.000], ["M7", 136.784, 140.000], ["M7", 134.480, 140.000], ["M7", 132.176, 140.000], ["M7", 173.648, 20.000], ["M7", 171.344, 20.000], ["M7", 187.472, 20.000], ["M7", 178.256, 20.000], ["M7", 173.648, 100.000], ["M7", 171.344, 100.000], ["M7", 187.472, 100.000], ["M7", 178.256, 100.000], ["M7", 228.944, 60.000], ["M7", 226.640, 60.000], ["M7", 224.336, 60.000], ["M7", 222.032, 60.000], ["M7", 219.728, 60.000], ["M7", 217.424, 60.000], ["M7", 215.120, 60.000], ["M7", 212.816, 60.000], ["M7", 210.512, 60.000], ["M7", 229.520, 140.000], ["M7", 227.216, 140.000], ["M7", 224.912, 140.000], ["M7", 222.608, 140.000], ["M7", 220.304, 140.000], ["M7", 218.000, 140.000], ["M7", 215.696, 140.000], ["M7", 213.392, 140.000], ["M7", 228.944, 140.000], ["M7", 226.640, 140.000], ["M7", 224.336, 140.000], ["M7", 222.032, 140.000], ["M7", 219.728, 140.000], ["M7", 217.424, 140.000], ["M7", 215.120, 140.000], ["M7", 212.816, 140.000], ["M7", 210.512, 140.000]]
sources.VSS = [["M7", 29.072, 60.000], ["M7", 27.920, 60.000], ["M7", 26.768, 60.000], ["M7", 25.616, 60.000], ["M7", 24.464, 60.000], ["M7", 23.312, 60.000], ["M7", 22.160, 60.000], ["M7", 21.008, 60.000], ["M7", 19.856, 60.000], ["M7", 18.704, 60.000], ["M7", 17.552, 60.000], ["M7", 16.400, 60.000], ["M7", 15.248, 60.000], ["M7", 14.096, 60.000], ["M7", 12.944, 60.000], ["M7", 29.648, 60.000], ["M7", 27.344, 60.000], ["M7", 25.040, 60.000], ["M7", 22.736, 60.000], ["M7", 20.432, 60.000], ["M7", 18.128, 60.000], ["M7", 15.824, 60.000], ["M7", 13.520, 60.000], ["M7", 11.216, 60.000], ["M7", 29.648, 140.000], ["M7", 27.344, 140.000], ["M7", 25.040, 140.000], ["M7", 22.736, 140.000], ["M7", 20.432, 140.000], ["M7", 18.128, 140.000], ["M7", 15.824, 140.000], ["M7", 13.520, 140.000], ["M7", 11.216, 140.000], ["M7", 68.816, 20.000], ["M7", 66.512, 20.000], ["M7", 64.208, 20.000], ["M7", 61.904, 20.000], ["M7", 59.600, 20.000], ["M7", 57.296, 20.000], ["M7", 54.992, 20.000], ["M7", 52.688, 20.000], ["M7", 50.384, 20.000], ["M7", 69.392, 100.000], ["M7", 68.240, 100.000], ["M7", 67.088, 100.000], ["M7", 65.936, 100.000], ["M7", 64.784, 100.000], ["M7", 63.632, 100.000], ["M7", 62.480, 100.000], ["M7", 61.328, 100.000], ["M7", 60.176, 100.000], ["M7", 59.024, 100.000], ["M7", 57.872, 100.000], ["M7", 56.720, 100.000], ["M7", 55.568, 100.000], ["M7", 54.416, 100.000], ["M7", 53.264, 100.000], ["M7", 52.112, 100.000], ["M7", 50.960, 100.000], ["M7", 68.816, 100.000], ["M7", 66.512, 100.000], ["M7", 64.208, 100.000], ["M7", 61.904, 100.000], ["M7", 59.600, 100.000], ["M7", 57.296, 100.000], ["M7", 54.992, 100.000], ["M7", 52.688, 100.000], ["M7", 50.384, 100.000], ["M7", 107.984, 60.000], ["M7", 105.680, 60.000], ["M7", 103.376, 60.000], ["M7", 101.072, 60.000], ["M7", 98.768, 60.000], ["M7", 96.464, 60.000], ["M7", 94.160, 60.000], ["M7", 91.856, 60.000], ["M7", 107.984, 140.000], ["M7", 105.680, 140.000], ["M7", 103.376, 140.000], ["M7", 101.072, 140.000], ["M7", 98.768, 140.000], ["M7", 96.464, 140.000], ["M7", 94.160, 140.000], ["M7", 91.856, 140.000], ["M7", 149.456, 20.000], ["M7", 147.152, 20.000], ["M7", 144.848, 20.000], ["M7", 142.544, 20.000], ["M7", 140.240, 20.000], ["M7", 137.936, 20.000], ["M7", 135.632, 20.000], ["M7", 133.328, 20.000], ["M7", 149.456, 100.000], ["M7", 147.152, 100.000], ["M7", 144.848, 100.000], ["M7", 142.544, 100.000], ["M7", 140.240, 100.000], ["M7", 137.936, 100.000], ["M7", 135.632, 100.000], ["M7", 133.328, 100.000], ["M7", 174.800, 60.000], ["M7", 172.496, 60.000], ["M7", 170.192, 60.000], ["M7", 184.016, 60.000], ["M7", 174.800, 140.000], ["M7", 172.496, 140.000], ["M7", 170.192, 140.000], ["M7", 184.016, 140.000], ["M7", 228.368, 20.000], ["M7", 226.064, 20.000], ["M7", 223.760, 20.000], ["M7", 221.456, 20.000], ["M7", 219.152, 20.000], ["M7", 216.848, 20.000], ["M7", 214.544, 20.000], ["M7", 227.792, 20.000], ["M7", 225.488, 20.000], ["M7", 223.184, 20.000], ["M7", 220.880, 20.000], ["M7", 218.576, 20.000], ["M7", 216.272, 20.000], ["M7", 213.968, 20.000], ["M7", 211.664, 20.000], ["M7", 227.792, 100.000], ["M7", 225.488, 100.000], ["M7", 223.184, 100.000], ["M7", 220.880, 100.000], ["M7", 218.576, 100.000], ["M7", 216.272, 100.000], ["M7", 213.968, 100.000], ["M7", 211.664, 100.000]]
# end of bump sources
