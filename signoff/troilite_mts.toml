include = "signoff/troilite_mts.limits.toml"
design = "designs/troilite_mts.json"

[files]
synth = "build/troilite_mts/synth/troilite_mts.v"
def = "build/troilite_mts/final/troilite_mts.def"
gds = "build/troilite_mts/final/troilite_mts.gds"

[[mode]]
name = "func"
sdc = ["constraints/troilite_mts.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/troilite_mts.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "mts_part"
lef = "build/mts_part/views/mts_part.lef"
gds = "build/mts_part/final/mts_part.gds"
lib = { slow = "build/mts_part/views/mts_part_slow.lib", typical = "build/mts_part/views/mts_part_typical.lib", fast = "build/mts_part/views/mts_part_fast.lib" }
report = "build/signoff/mts_part/report.json"

# Scan and the top's own ports in shift mode
[[timing.port]]
name = "scan_*"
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

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
