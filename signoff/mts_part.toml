include = "signoff/mts_part.limits.toml"
design = "designs/mts_part.json"

[files]
synth = "build/mts_part/synth/mts_part.v"
def = "build/mts_part/final/mts_part.def"
gds = "build/mts_part/final/mts_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/mts_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mts_part.sdc"]

[[macro]]
name = "fakeram_256x128"

# The top's reorder SRAM, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# Partition port budgets: registers on both sides of every port, the period split between them
[[timing.port]]
name = "seq_clk_en"
modes = ["func", "shift"]
input_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "configuration words are 32 bits wide; the base revision reads only the enable and scale fields, and the final revision's coefficients use the rest"
