include = "signoff/mts_part.limits.toml"
design = "designs/mts_part_final.json"

# The final revision keeps the base's floorplan: outline, pins and their order, and the
# base's macros and taps where they stood. The frozen-floorplan check compares the grid.
[frozen]
start = "build/mts_part/frozen/mts_part_frozen.def"
keep = ["pins", "pin_order", "outline", "placement"]

[files]
synth = "build/final/mts_part/synth/mts_part.v"
def = "build/final/mts_part/final/mts_part.def"
gds = "build/final/mts_part/final/mts_part.gds"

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
model = ["build/final/src/sim/models/fakeram7_64x256.sv"]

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
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "configuration words are 32 bits wide; a coefficient word uses bits 9 to 0 and 25 to 16, and the enable and scale words fewer"

# Own targets of the final revision: cells against the plan's estimate of 27,000 and the
# base's 12,564, recorded with each run
[[goal]]
figure = "cells_over_plan"
value = "synth_cells / 27000"

[[goal]]
figure = "cells_over_base"
value = "synth_cells / 12564"
