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

# The partition's abstract and timing views are the ones the top's layout was built with,
# written from the sign-off's own extraction of the routed partition.
[[macro]]
name = "mts_part"
lef = "build/mts_part/signoff_views/mts_part.lef"
gds = "build/mts_part/final/mts_part.gds"
lib = { slow = "build/mts_part/signoff_views/mts_part_slow.lib", typical = "build/mts_part/signoff_views/mts_part_typical.lib", fast = "build/mts_part/signoff_views/mts_part_fast.lib" }
report = "build/signoff/mts_part/report.json"

# Scan and the top's own ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# APB keeps its 4 ns budget on pclk in every mode
[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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

# Bumps of the SoC over the block: each rail's 50 um apart in rows 50 um apart, VDD and VSS
# alternating 25 um apart along a row and from row to row. A bump feeds the M9 straps of
# its rail under its 16 um pad, each given as five points along the strap.
sources.VDD = [
    ["M9", 12.572, 29.2], ["M9", 12.572, 32.8], ["M9", 12.572, 36.4], ["M9", 12.572, 40.0], ["M9", 12.572, 43.6], ["M9", 18.972, 29.2], ["M9", 18.972, 32.8], ["M9", 18.972, 36.4], ["M9", 18.972, 40.0], ["M9", 18.972, 43.6],
    ["M9", 63.772, 29.2], ["M9", 63.772, 32.8], ["M9", 63.772, 36.4], ["M9", 63.772, 40.0], ["M9", 63.772, 43.6], ["M9", 70.172, 29.2], ["M9", 70.172, 32.8], ["M9", 70.172, 36.4], ["M9", 70.172, 40.0], ["M9", 70.172, 43.6],
    ["M9", 114.972, 29.2], ["M9", 114.972, 32.8], ["M9", 114.972, 36.4], ["M9", 114.972, 40.0], ["M9", 114.972, 43.6], ["M9", 121.372, 29.2], ["M9", 121.372, 32.8], ["M9", 121.372, 36.4], ["M9", 121.372, 40.0], ["M9", 121.372, 43.6],
    ["M9", 166.172, 29.2], ["M9", 166.172, 32.8], ["M9", 166.172, 36.4], ["M9", 166.172, 40.0], ["M9", 166.172, 43.6], ["M9", 172.572, 29.2], ["M9", 172.572, 32.8], ["M9", 172.572, 36.4], ["M9", 172.572, 40.0], ["M9", 172.572, 43.6],
    ["M9", 210.972, 29.2], ["M9", 210.972, 32.8], ["M9", 210.972, 36.4], ["M9", 210.972, 40.0], ["M9", 210.972, 43.6], ["M9", 217.372, 29.2], ["M9", 217.372, 32.8], ["M9", 217.372, 36.4], ["M9", 217.372, 40.0], ["M9", 217.372, 43.6], ["M9", 223.772, 29.2], ["M9", 223.772, 32.8], ["M9", 223.772, 36.4], ["M9", 223.772, 40.0], ["M9", 223.772, 43.6],
    ["M9", 262.172, 29.2], ["M9", 262.172, 32.8], ["M9", 262.172, 36.4], ["M9", 262.172, 40.0], ["M9", 262.172, 43.6], ["M9", 268.572, 29.2], ["M9", 268.572, 32.8], ["M9", 268.572, 36.4], ["M9", 268.572, 40.0], ["M9", 268.572, 43.6], ["M9", 274.972, 29.2], ["M9", 274.972, 32.8], ["M9", 274.972, 36.4], ["M9", 274.972, 40.0], ["M9", 274.972, 43.6],
    ["M9", 313.372, 29.2], ["M9", 313.372, 32.8], ["M9", 313.372, 36.4], ["M9", 313.372, 40.0], ["M9", 313.372, 43.6], ["M9", 319.772, 29.2], ["M9", 319.772, 32.8], ["M9", 319.772, 36.4], ["M9", 319.772, 40.0], ["M9", 319.772, 43.6],
    ["M9", 364.572, 29.2], ["M9", 364.572, 32.8], ["M9", 364.572, 36.4], ["M9", 364.572, 40.0], ["M9", 364.572, 43.6], ["M9", 370.972, 29.2], ["M9", 370.972, 32.8], ["M9", 370.972, 36.4], ["M9", 370.972, 40.0], ["M9", 370.972, 43.6],
    ["M9", 415.772, 29.2], ["M9", 415.772, 32.8], ["M9", 415.772, 36.4], ["M9", 415.772, 40.0], ["M9", 415.772, 43.6], ["M9", 422.172, 29.2], ["M9", 422.172, 32.8], ["M9", 422.172, 36.4], ["M9", 422.172, 40.0], ["M9", 422.172, 43.6],
    ["M9", 466.972, 29.2], ["M9", 466.972, 32.8], ["M9", 466.972, 36.4], ["M9", 466.972, 40.0], ["M9", 466.972, 43.6], ["M9", 473.372, 29.2], ["M9", 473.372, 32.8], ["M9", 473.372, 36.4], ["M9", 473.372, 40.0], ["M9", 473.372, 43.6],
    ["M9", 511.772, 29.2], ["M9", 511.772, 32.8], ["M9", 511.772, 36.4], ["M9", 511.772, 40.0], ["M9", 511.772, 43.6], ["M9", 518.172, 29.2], ["M9", 518.172, 32.8], ["M9", 518.172, 36.4], ["M9", 518.172, 40.0], ["M9", 518.172, 43.6], ["M9", 524.572, 29.2], ["M9", 524.572, 32.8], ["M9", 524.572, 36.4], ["M9", 524.572, 40.0], ["M9", 524.572, 43.6],
    ["M9", 562.972, 29.2], ["M9", 562.972, 32.8], ["M9", 562.972, 36.4], ["M9", 562.972, 40.0], ["M9", 562.972, 43.6], ["M9", 569.372, 29.2], ["M9", 569.372, 32.8], ["M9", 569.372, 36.4], ["M9", 569.372, 40.0], ["M9", 569.372, 43.6],
    ["M9", 614.172, 29.2], ["M9", 614.172, 32.8], ["M9", 614.172, 36.4], ["M9", 614.172, 40.0], ["M9", 614.172, 43.6], ["M9", 620.572, 29.2], ["M9", 620.572, 32.8], ["M9", 620.572, 36.4], ["M9", 620.572, 40.0], ["M9", 620.572, 43.6],
    ["M9", 665.372, 29.2], ["M9", 665.372, 32.8], ["M9", 665.372, 36.4], ["M9", 665.372, 40.0], ["M9", 665.372, 43.6], ["M9", 671.772, 29.2], ["M9", 671.772, 32.8], ["M9", 671.772, 36.4], ["M9", 671.772, 40.0], ["M9", 671.772, 43.6],
    ["M9", 716.572, 29.2], ["M9", 716.572, 32.8], ["M9", 716.572, 36.4], ["M9", 716.572, 40.0], ["M9", 716.572, 43.6], ["M9", 722.972, 29.2], ["M9", 722.972, 32.8], ["M9", 722.972, 36.4], ["M9", 722.972, 40.0], ["M9", 722.972, 43.6],
    ["M9", 761.372, 29.2], ["M9", 761.372, 32.8], ["M9", 761.372, 36.4], ["M9", 761.372, 40.0], ["M9", 761.372, 43.6], ["M9", 767.772, 29.2], ["M9", 767.772, 32.8], ["M9", 767.772, 36.4], ["M9", 767.772, 40.0], ["M9", 767.772, 43.6], ["M9", 774.172, 29.2], ["M9", 774.172, 32.8], ["M9", 774.172, 36.4], ["M9", 774.172, 40.0], ["M9", 774.172, 43.6],
    ["M9", 38.172, 79.2], ["M9", 38.172, 82.8], ["M9", 38.172, 86.4], ["M9", 38.172, 90.0], ["M9", 38.172, 93.6], ["M9", 44.572, 79.2], ["M9", 44.572, 82.8], ["M9", 44.572, 86.4], ["M9", 44.572, 90.0], ["M9", 44.572, 93.6],
    ["M9", 89.372, 79.2], ["M9", 89.372, 82.8], ["M9", 89.372, 86.4], ["M9", 89.372, 90.0], ["M9", 89.372, 93.6], ["M9", 95.772, 79.2], ["M9", 95.772, 82.8], ["M9", 95.772, 86.4], ["M9", 95.772, 90.0], ["M9", 95.772, 93.6],
    ["M9", 140.572, 79.2], ["M9", 140.572, 82.8], ["M9", 140.572, 86.4], ["M9", 140.572, 90.0], ["M9", 140.572, 93.6], ["M9", 146.972, 79.2], ["M9", 146.972, 82.8], ["M9", 146.972, 86.4], ["M9", 146.972, 90.0], ["M9", 146.972, 93.6],
    ["M9", 191.772, 79.2], ["M9", 191.772, 82.8], ["M9", 191.772, 86.4], ["M9", 191.772, 90.0], ["M9", 191.772, 93.6], ["M9", 198.172, 79.2], ["M9", 198.172, 82.8], ["M9", 198.172, 86.4], ["M9", 198.172, 90.0], ["M9", 198.172, 93.6],
    ["M9", 236.572, 79.2], ["M9", 236.572, 82.8], ["M9", 236.572, 86.4], ["M9", 236.572, 90.0], ["M9", 236.572, 93.6], ["M9", 242.972, 79.2], ["M9", 242.972, 82.8], ["M9", 242.972, 86.4], ["M9", 242.972, 90.0], ["M9", 242.972, 93.6], ["M9", 249.372, 79.2], ["M9", 249.372, 82.8], ["M9", 249.372, 86.4], ["M9", 249.372, 90.0], ["M9", 249.372, 93.6],
    ["M9", 287.772, 79.2], ["M9", 287.772, 82.8], ["M9", 287.772, 86.4], ["M9", 287.772, 90.0], ["M9", 287.772, 93.6], ["M9", 294.172, 79.2], ["M9", 294.172, 82.8], ["M9", 294.172, 86.4], ["M9", 294.172, 90.0], ["M9", 294.172, 93.6],
    ["M9", 338.972, 79.2], ["M9", 338.972, 82.8], ["M9", 338.972, 86.4], ["M9", 338.972, 90.0], ["M9", 338.972, 93.6], ["M9", 345.372, 79.2], ["M9", 345.372, 82.8], ["M9", 345.372, 86.4], ["M9", 345.372, 90.0], ["M9", 345.372, 93.6],
    ["M9", 390.172, 79.2], ["M9", 390.172, 82.8], ["M9", 390.172, 86.4], ["M9", 390.172, 90.0], ["M9", 390.172, 93.6], ["M9", 396.572, 79.2], ["M9", 396.572, 82.8], ["M9", 396.572, 86.4], ["M9", 396.572, 90.0], ["M9", 396.572, 93.6],
    ["M9", 441.372, 79.2], ["M9", 441.372, 82.8], ["M9", 441.372, 86.4], ["M9", 441.372, 90.0], ["M9", 441.372, 93.6], ["M9", 447.772, 79.2], ["M9", 447.772, 82.8], ["M9", 447.772, 86.4], ["M9", 447.772, 90.0], ["M9", 447.772, 93.6],
    ["M9", 486.172, 79.2], ["M9", 486.172, 82.8], ["M9", 486.172, 86.4], ["M9", 486.172, 90.0], ["M9", 486.172, 93.6], ["M9", 492.572, 79.2], ["M9", 492.572, 82.8], ["M9", 492.572, 86.4], ["M9", 492.572, 90.0], ["M9", 492.572, 93.6], ["M9", 498.972, 79.2], ["M9", 498.972, 82.8], ["M9", 498.972, 86.4], ["M9", 498.972, 90.0], ["M9", 498.972, 93.6],
    ["M9", 537.372, 79.2], ["M9", 537.372, 82.8], ["M9", 537.372, 86.4], ["M9", 537.372, 90.0], ["M9", 537.372, 93.6], ["M9", 543.772, 79.2], ["M9", 543.772, 82.8], ["M9", 543.772, 86.4], ["M9", 543.772, 90.0], ["M9", 543.772, 93.6],
    ["M9", 588.572, 79.2], ["M9", 588.572, 82.8], ["M9", 588.572, 86.4], ["M9", 588.572, 90.0], ["M9", 588.572, 93.6], ["M9", 594.972, 79.2], ["M9", 594.972, 82.8], ["M9", 594.972, 86.4], ["M9", 594.972, 90.0], ["M9", 594.972, 93.6],
    ["M9", 639.772, 79.2], ["M9", 639.772, 82.8], ["M9", 639.772, 86.4], ["M9", 639.772, 90.0], ["M9", 639.772, 93.6], ["M9", 646.172, 79.2], ["M9", 646.172, 82.8], ["M9", 646.172, 86.4], ["M9", 646.172, 90.0], ["M9", 646.172, 93.6],
    ["M9", 690.972, 79.2], ["M9", 690.972, 82.8], ["M9", 690.972, 86.4], ["M9", 690.972, 90.0], ["M9", 690.972, 93.6], ["M9", 697.372, 79.2], ["M9", 697.372, 82.8], ["M9", 697.372, 86.4], ["M9", 697.372, 90.0], ["M9", 697.372, 93.6],
    ["M9", 735.772, 79.2], ["M9", 735.772, 82.8], ["M9", 735.772, 86.4], ["M9", 735.772, 90.0], ["M9", 735.772, 93.6], ["M9", 742.172, 79.2], ["M9", 742.172, 82.8], ["M9", 742.172, 86.4], ["M9", 742.172, 90.0], ["M9", 742.172, 93.6], ["M9", 748.572, 79.2], ["M9", 748.572, 82.8], ["M9", 748.572, 86.4], ["M9", 748.572, 90.0], ["M9", 748.572, 93.6],
    ["M9", 12.572, 129.2], ["M9", 12.572, 132.8], ["M9", 12.572, 136.4], ["M9", 12.572, 140.0], ["M9", 12.572, 143.6], ["M9", 18.972, 129.2], ["M9", 18.972, 132.8], ["M9", 18.972, 136.4], ["M9", 18.972, 140.0], ["M9", 18.972, 143.6],
    ["M9", 63.772, 129.2], ["M9", 63.772, 132.8], ["M9", 63.772, 136.4], ["M9", 63.772, 140.0], ["M9", 63.772, 143.6], ["M9", 70.172, 129.2], ["M9", 70.172, 132.8], ["M9", 70.172, 136.4], ["M9", 70.172, 140.0], ["M9", 70.172, 143.6],
    ["M9", 114.972, 129.2], ["M9", 114.972, 132.8], ["M9", 114.972, 136.4], ["M9", 114.972, 140.0], ["M9", 114.972, 143.6], ["M9", 121.372, 129.2], ["M9", 121.372, 132.8], ["M9", 121.372, 136.4], ["M9", 121.372, 140.0], ["M9", 121.372, 143.6],
    ["M9", 166.172, 129.2], ["M9", 166.172, 132.8], ["M9", 166.172, 136.4], ["M9", 166.172, 140.0], ["M9", 166.172, 143.6], ["M9", 172.572, 129.2], ["M9", 172.572, 132.8], ["M9", 172.572, 136.4], ["M9", 172.572, 140.0], ["M9", 172.572, 143.6],
    ["M9", 210.972, 129.2], ["M9", 210.972, 132.8], ["M9", 210.972, 136.4], ["M9", 210.972, 140.0], ["M9", 210.972, 143.6], ["M9", 217.372, 129.2], ["M9", 217.372, 132.8], ["M9", 217.372, 136.4], ["M9", 217.372, 140.0], ["M9", 217.372, 143.6], ["M9", 223.772, 129.2], ["M9", 223.772, 132.8], ["M9", 223.772, 136.4], ["M9", 223.772, 140.0], ["M9", 223.772, 143.6],
    ["M9", 262.172, 129.2], ["M9", 262.172, 132.8], ["M9", 262.172, 136.4], ["M9", 262.172, 140.0], ["M9", 262.172, 143.6], ["M9", 268.572, 129.2], ["M9", 268.572, 132.8], ["M9", 268.572, 136.4], ["M9", 268.572, 140.0], ["M9", 268.572, 143.6], ["M9", 274.972, 129.2], ["M9", 274.972, 132.8], ["M9", 274.972, 136.4], ["M9", 274.972, 140.0], ["M9", 274.972, 143.6],
    ["M9", 313.372, 129.2], ["M9", 313.372, 132.8], ["M9", 313.372, 136.4], ["M9", 313.372, 140.0], ["M9", 313.372, 143.6], ["M9", 319.772, 129.2], ["M9", 319.772, 132.8], ["M9", 319.772, 136.4], ["M9", 319.772, 140.0], ["M9", 319.772, 143.6],
    ["M9", 364.572, 129.2], ["M9", 364.572, 132.8], ["M9", 364.572, 136.4], ["M9", 364.572, 140.0], ["M9", 364.572, 143.6], ["M9", 370.972, 129.2], ["M9", 370.972, 132.8], ["M9", 370.972, 136.4], ["M9", 370.972, 140.0], ["M9", 370.972, 143.6],
    ["M9", 415.772, 129.2], ["M9", 415.772, 132.8], ["M9", 415.772, 136.4], ["M9", 415.772, 140.0], ["M9", 415.772, 143.6], ["M9", 422.172, 129.2], ["M9", 422.172, 132.8], ["M9", 422.172, 136.4], ["M9", 422.172, 140.0], ["M9", 422.172, 143.6],
    ["M9", 466.972, 129.2], ["M9", 466.972, 132.8], ["M9", 466.972, 136.4], ["M9", 466.972, 140.0], ["M9", 466.972, 143.6], ["M9", 473.372, 129.2], ["M9", 473.372, 132.8], ["M9", 473.372, 136.4], ["M9", 473.372, 140.0], ["M9", 473.372, 143.6],
    ["M9", 511.772, 129.2], ["M9", 511.772, 132.8], ["M9", 511.772, 136.4], ["M9", 511.772, 140.0], ["M9", 511.772, 143.6], ["M9", 518.172, 129.2], ["M9", 518.172, 132.8], ["M9", 518.172, 136.4], ["M9", 518.172, 140.0], ["M9", 518.172, 143.6], ["M9", 524.572, 129.2], ["M9", 524.572, 132.8], ["M9", 524.572, 136.4], ["M9", 524.572, 140.0], ["M9", 524.572, 143.6],
    ["M9", 562.972, 129.2], ["M9", 562.972, 132.8], ["M9", 562.972, 136.4], ["M9", 562.972, 140.0], ["M9", 562.972, 143.6], ["M9", 569.372, 129.2], ["M9", 569.372, 132.8], ["M9", 569.372, 136.4], ["M9", 569.372, 140.0], ["M9", 569.372, 143.6],
    ["M9", 614.172, 129.2], ["M9", 614.172, 132.8], ["M9", 614.172, 136.4], ["M9", 614.172, 140.0], ["M9", 614.172, 143.6], ["M9", 620.572, 129.2], ["M9", 620.572, 132.8], ["M9", 620.572, 136.4], ["M9", 620.572, 140.0], ["M9", 620.572, 143.6],
    ["M9", 665.372, 129.2], ["M9", 665.372, 132.8], ["M9", 665.372, 136.4], ["M9", 665.372, 140.0], ["M9", 665.372, 143.6], ["M9", 671.772, 129.2], ["M9", 671.772, 132.8], ["M9", 671.772, 136.4], ["M9", 671.772, 140.0], ["M9", 671.772, 143.6],
    ["M9", 716.572, 129.2], ["M9", 716.572, 132.8], ["M9", 716.572, 136.4], ["M9", 716.572, 140.0], ["M9", 716.572, 143.6], ["M9", 722.972, 129.2], ["M9", 722.972, 132.8], ["M9", 722.972, 136.4], ["M9", 722.972, 140.0], ["M9", 722.972, 143.6],
    ["M9", 761.372, 129.2], ["M9", 761.372, 132.8], ["M9", 761.372, 136.4], ["M9", 761.372, 140.0], ["M9", 761.372, 143.6], ["M9", 767.772, 129.2], ["M9", 767.772, 132.8], ["M9", 767.772, 136.4], ["M9", 767.772, 140.0], ["M9", 767.772, 143.6], ["M9", 774.172, 129.2], ["M9", 774.172, 132.8], ["M9", 774.172, 136.4], ["M9", 774.172, 140.0], ["M9", 774.172, 143.6]
]
sources.VSS = [
    ["M9", 41.372, 29.2], ["M9", 41.372, 32.8], ["M9", 41.372, 36.4], ["M9", 41.372, 40.0], ["M9", 41.372, 43.6], ["M9", 47.772, 29.2], ["M9", 47.772, 32.8], ["M9", 47.772, 36.4], ["M9", 47.772, 40.0], ["M9", 47.772, 43.6],
    ["M9", 86.172, 29.2], ["M9", 86.172, 32.8], ["M9", 86.172, 36.4], ["M9", 86.172, 40.0], ["M9", 86.172, 43.6], ["M9", 92.572, 29.2], ["M9", 92.572, 32.8], ["M9", 92.572, 36.4], ["M9", 92.572, 40.0], ["M9", 92.572, 43.6], ["M9", 98.972, 29.2], ["M9", 98.972, 32.8], ["M9", 98.972, 36.4], ["M9", 98.972, 40.0], ["M9", 98.972, 43.6],
    ["M9", 137.372, 29.2], ["M9", 137.372, 32.8], ["M9", 137.372, 36.4], ["M9", 137.372, 40.0], ["M9", 137.372, 43.6], ["M9", 143.772, 29.2], ["M9", 143.772, 32.8], ["M9", 143.772, 36.4], ["M9", 143.772, 40.0], ["M9", 143.772, 43.6],
    ["M9", 188.572, 29.2], ["M9", 188.572, 32.8], ["M9", 188.572, 36.4], ["M9", 188.572, 40.0], ["M9", 188.572, 43.6], ["M9", 194.972, 29.2], ["M9", 194.972, 32.8], ["M9", 194.972, 36.4], ["M9", 194.972, 40.0], ["M9", 194.972, 43.6],
    ["M9", 239.772, 29.2], ["M9", 239.772, 32.8], ["M9", 239.772, 36.4], ["M9", 239.772, 40.0], ["M9", 239.772, 43.6], ["M9", 246.172, 29.2], ["M9", 246.172, 32.8], ["M9", 246.172, 36.4], ["M9", 246.172, 40.0], ["M9", 246.172, 43.6],
    ["M9", 290.972, 29.2], ["M9", 290.972, 32.8], ["M9", 290.972, 36.4], ["M9", 290.972, 40.0], ["M9", 290.972, 43.6], ["M9", 297.372, 29.2], ["M9", 297.372, 32.8], ["M9", 297.372, 36.4], ["M9", 297.372, 40.0], ["M9", 297.372, 43.6],
    ["M9", 335.772, 29.2], ["M9", 335.772, 32.8], ["M9", 335.772, 36.4], ["M9", 335.772, 40.0], ["M9", 335.772, 43.6], ["M9", 342.172, 29.2], ["M9", 342.172, 32.8], ["M9", 342.172, 36.4], ["M9", 342.172, 40.0], ["M9", 342.172, 43.6], ["M9", 348.572, 29.2], ["M9", 348.572, 32.8], ["M9", 348.572, 36.4], ["M9", 348.572, 40.0], ["M9", 348.572, 43.6],
    ["M9", 386.972, 29.2], ["M9", 386.972, 32.8], ["M9", 386.972, 36.4], ["M9", 386.972, 40.0], ["M9", 386.972, 43.6], ["M9", 393.372, 29.2], ["M9", 393.372, 32.8], ["M9", 393.372, 36.4], ["M9", 393.372, 40.0], ["M9", 393.372, 43.6], ["M9", 399.772, 29.2], ["M9", 399.772, 32.8], ["M9", 399.772, 36.4], ["M9", 399.772, 40.0], ["M9", 399.772, 43.6],
    ["M9", 438.172, 29.2], ["M9", 438.172, 32.8], ["M9", 438.172, 36.4], ["M9", 438.172, 40.0], ["M9", 438.172, 43.6], ["M9", 444.572, 29.2], ["M9", 444.572, 32.8], ["M9", 444.572, 36.4], ["M9", 444.572, 40.0], ["M9", 444.572, 43.6],
    ["M9", 489.372, 29.2], ["M9", 489.372, 32.8], ["M9", 489.372, 36.4], ["M9", 489.372, 40.0], ["M9", 489.372, 43.6], ["M9", 495.772, 29.2], ["M9", 495.772, 32.8], ["M9", 495.772, 36.4], ["M9", 495.772, 40.0], ["M9", 495.772, 43.6],
    ["M9", 540.572, 29.2], ["M9", 540.572, 32.8], ["M9", 540.572, 36.4], ["M9", 540.572, 40.0], ["M9", 540.572, 43.6], ["M9", 546.972, 29.2], ["M9", 546.972, 32.8], ["M9", 546.972, 36.4], ["M9", 546.972, 40.0], ["M9", 546.972, 43.6],
    ["M9", 591.772, 29.2], ["M9", 591.772, 32.8], ["M9", 591.772, 36.4], ["M9", 591.772, 40.0], ["M9", 591.772, 43.6], ["M9", 598.172, 29.2], ["M9", 598.172, 32.8], ["M9", 598.172, 36.4], ["M9", 598.172, 40.0], ["M9", 598.172, 43.6],
    ["M9", 636.572, 29.2], ["M9", 636.572, 32.8], ["M9", 636.572, 36.4], ["M9", 636.572, 40.0], ["M9", 636.572, 43.6], ["M9", 642.972, 29.2], ["M9", 642.972, 32.8], ["M9", 642.972, 36.4], ["M9", 642.972, 40.0], ["M9", 642.972, 43.6], ["M9", 649.372, 29.2], ["M9", 649.372, 32.8], ["M9", 649.372, 36.4], ["M9", 649.372, 40.0], ["M9", 649.372, 43.6],
    ["M9", 687.772, 29.2], ["M9", 687.772, 32.8], ["M9", 687.772, 36.4], ["M9", 687.772, 40.0], ["M9", 687.772, 43.6], ["M9", 694.172, 29.2], ["M9", 694.172, 32.8], ["M9", 694.172, 36.4], ["M9", 694.172, 40.0], ["M9", 694.172, 43.6],
    ["M9", 738.972, 29.2], ["M9", 738.972, 32.8], ["M9", 738.972, 36.4], ["M9", 738.972, 40.0], ["M9", 738.972, 43.6], ["M9", 745.372, 29.2], ["M9", 745.372, 32.8], ["M9", 745.372, 36.4], ["M9", 745.372, 40.0], ["M9", 745.372, 43.6],
    ["M9", 15.772, 79.2], ["M9", 15.772, 82.8], ["M9", 15.772, 86.4], ["M9", 15.772, 90.0], ["M9", 15.772, 93.6], ["M9", 22.172, 79.2], ["M9", 22.172, 82.8], ["M9", 22.172, 86.4], ["M9", 22.172, 90.0], ["M9", 22.172, 93.6],
    ["M9", 66.972, 79.2], ["M9", 66.972, 82.8], ["M9", 66.972, 86.4], ["M9", 66.972, 90.0], ["M9", 66.972, 93.6], ["M9", 73.372, 79.2], ["M9", 73.372, 82.8], ["M9", 73.372, 86.4], ["M9", 73.372, 90.0], ["M9", 73.372, 93.6],
    ["M9", 111.772, 79.2], ["M9", 111.772, 82.8], ["M9", 111.772, 86.4], ["M9", 111.772, 90.0], ["M9", 111.772, 93.6], ["M9", 118.172, 79.2], ["M9", 118.172, 82.8], ["M9", 118.172, 86.4], ["M9", 118.172, 90.0], ["M9", 118.172, 93.6], ["M9", 124.572, 79.2], ["M9", 124.572, 82.8], ["M9", 124.572, 86.4], ["M9", 124.572, 90.0], ["M9", 124.572, 93.6],
    ["M9", 162.972, 79.2], ["M9", 162.972, 82.8], ["M9", 162.972, 86.4], ["M9", 162.972, 90.0], ["M9", 162.972, 93.6], ["M9", 169.372, 79.2], ["M9", 169.372, 82.8], ["M9", 169.372, 86.4], ["M9", 169.372, 90.0], ["M9", 169.372, 93.6],
    ["M9", 214.172, 79.2], ["M9", 214.172, 82.8], ["M9", 214.172, 86.4], ["M9", 214.172, 90.0], ["M9", 214.172, 93.6], ["M9", 220.572, 79.2], ["M9", 220.572, 82.8], ["M9", 220.572, 86.4], ["M9", 220.572, 90.0], ["M9", 220.572, 93.6],
    ["M9", 265.372, 79.2], ["M9", 265.372, 82.8], ["M9", 265.372, 86.4], ["M9", 265.372, 90.0], ["M9", 265.372, 93.6], ["M9", 271.772, 79.2], ["M9", 271.772, 82.8], ["M9", 271.772, 86.4], ["M9", 271.772, 90.0], ["M9", 271.772, 93.6],
    ["M9", 316.572, 79.2], ["M9", 316.572, 82.8], ["M9", 316.572, 86.4], ["M9", 316.572, 90.0], ["M9", 316.572, 93.6], ["M9", 322.972, 79.2], ["M9", 322.972, 82.8], ["M9", 322.972, 86.4], ["M9", 322.972, 90.0], ["M9", 322.972, 93.6],
    ["M9", 361.372, 79.2], ["M9", 361.372, 82.8], ["M9", 361.372, 86.4], ["M9", 361.372, 90.0], ["M9", 361.372, 93.6], ["M9", 367.772, 79.2], ["M9", 367.772, 82.8], ["M9", 367.772, 86.4], ["M9", 367.772, 90.0], ["M9", 367.772, 93.6], ["M9", 374.172, 79.2], ["M9", 374.172, 82.8], ["M9", 374.172, 86.4], ["M9", 374.172, 90.0], ["M9", 374.172, 93.6],
    ["M9", 412.572, 79.2], ["M9", 412.572, 82.8], ["M9", 412.572, 86.4], ["M9", 412.572, 90.0], ["M9", 412.572, 93.6], ["M9", 418.972, 79.2], ["M9", 418.972, 82.8], ["M9", 418.972, 86.4], ["M9", 418.972, 90.0], ["M9", 418.972, 93.6],
    ["M9", 463.772, 79.2], ["M9", 463.772, 82.8], ["M9", 463.772, 86.4], ["M9", 463.772, 90.0], ["M9", 463.772, 93.6], ["M9", 470.172, 79.2], ["M9", 470.172, 82.8], ["M9", 470.172, 86.4], ["M9", 470.172, 90.0], ["M9", 470.172, 93.6],
    ["M9", 514.972, 79.2], ["M9", 514.972, 82.8], ["M9", 514.972, 86.4], ["M9", 514.972, 90.0], ["M9", 514.972, 93.6], ["M9", 521.372, 79.2], ["M9", 521.372, 82.8], ["M9", 521.372, 86.4], ["M9", 521.372, 90.0], ["M9", 521.372, 93.6],
    ["M9", 566.172, 79.2], ["M9", 566.172, 82.8], ["M9", 566.172, 86.4], ["M9", 566.172, 90.0], ["M9", 566.172, 93.6], ["M9", 572.572, 79.2], ["M9", 572.572, 82.8], ["M9", 572.572, 86.4], ["M9", 572.572, 90.0], ["M9", 572.572, 93.6],
    ["M9", 610.972, 79.2], ["M9", 610.972, 82.8], ["M9", 610.972, 86.4], ["M9", 610.972, 90.0], ["M9", 610.972, 93.6], ["M9", 617.372, 79.2], ["M9", 617.372, 82.8], ["M9", 617.372, 86.4], ["M9", 617.372, 90.0], ["M9", 617.372, 93.6], ["M9", 623.772, 79.2], ["M9", 623.772, 82.8], ["M9", 623.772, 86.4], ["M9", 623.772, 90.0], ["M9", 623.772, 93.6],
    ["M9", 662.172, 79.2], ["M9", 662.172, 82.8], ["M9", 662.172, 86.4], ["M9", 662.172, 90.0], ["M9", 662.172, 93.6], ["M9", 668.572, 79.2], ["M9", 668.572, 82.8], ["M9", 668.572, 86.4], ["M9", 668.572, 90.0], ["M9", 668.572, 93.6], ["M9", 674.972, 79.2], ["M9", 674.972, 82.8], ["M9", 674.972, 86.4], ["M9", 674.972, 90.0], ["M9", 674.972, 93.6],
    ["M9", 713.372, 79.2], ["M9", 713.372, 82.8], ["M9", 713.372, 86.4], ["M9", 713.372, 90.0], ["M9", 713.372, 93.6], ["M9", 719.772, 79.2], ["M9", 719.772, 82.8], ["M9", 719.772, 86.4], ["M9", 719.772, 90.0], ["M9", 719.772, 93.6],
    ["M9", 764.572, 79.2], ["M9", 764.572, 82.8], ["M9", 764.572, 86.4], ["M9", 764.572, 90.0], ["M9", 764.572, 93.6], ["M9", 770.972, 79.2], ["M9", 770.972, 82.8], ["M9", 770.972, 86.4], ["M9", 770.972, 90.0], ["M9", 770.972, 93.6],
    ["M9", 41.372, 129.2], ["M9", 41.372, 132.8], ["M9", 41.372, 136.4], ["M9", 41.372, 140.0], ["M9", 41.372, 143.6], ["M9", 47.772, 129.2], ["M9", 47.772, 132.8], ["M9", 47.772, 136.4], ["M9", 47.772, 140.0], ["M9", 47.772, 143.6],
    ["M9", 86.172, 129.2], ["M9", 86.172, 132.8], ["M9", 86.172, 136.4], ["M9", 86.172, 140.0], ["M9", 86.172, 143.6], ["M9", 92.572, 129.2], ["M9", 92.572, 132.8], ["M9", 92.572, 136.4], ["M9", 92.572, 140.0], ["M9", 92.572, 143.6], ["M9", 98.972, 129.2], ["M9", 98.972, 132.8], ["M9", 98.972, 136.4], ["M9", 98.972, 140.0], ["M9", 98.972, 143.6],
    ["M9", 137.372, 129.2], ["M9", 137.372, 132.8], ["M9", 137.372, 136.4], ["M9", 137.372, 140.0], ["M9", 137.372, 143.6], ["M9", 143.772, 129.2], ["M9", 143.772, 132.8], ["M9", 143.772, 136.4], ["M9", 143.772, 140.0], ["M9", 143.772, 143.6],
    ["M9", 188.572, 129.2], ["M9", 188.572, 132.8], ["M9", 188.572, 136.4], ["M9", 188.572, 140.0], ["M9", 188.572, 143.6], ["M9", 194.972, 129.2], ["M9", 194.972, 132.8], ["M9", 194.972, 136.4], ["M9", 194.972, 140.0], ["M9", 194.972, 143.6],
    ["M9", 239.772, 129.2], ["M9", 239.772, 132.8], ["M9", 239.772, 136.4], ["M9", 239.772, 140.0], ["M9", 239.772, 143.6], ["M9", 246.172, 129.2], ["M9", 246.172, 132.8], ["M9", 246.172, 136.4], ["M9", 246.172, 140.0], ["M9", 246.172, 143.6],
    ["M9", 290.972, 129.2], ["M9", 290.972, 132.8], ["M9", 290.972, 136.4], ["M9", 290.972, 140.0], ["M9", 290.972, 143.6], ["M9", 297.372, 129.2], ["M9", 297.372, 132.8], ["M9", 297.372, 136.4], ["M9", 297.372, 140.0], ["M9", 297.372, 143.6],
    ["M9", 335.772, 129.2], ["M9", 335.772, 132.8], ["M9", 335.772, 136.4], ["M9", 335.772, 140.0], ["M9", 335.772, 143.6], ["M9", 342.172, 129.2], ["M9", 342.172, 132.8], ["M9", 342.172, 136.4], ["M9", 342.172, 140.0], ["M9", 342.172, 143.6], ["M9", 348.572, 129.2], ["M9", 348.572, 132.8], ["M9", 348.572, 136.4], ["M9", 348.572, 140.0], ["M9", 348.572, 143.6],
    ["M9", 386.972, 129.2], ["M9", 386.972, 132.8], ["M9", 386.972, 136.4], ["M9", 386.972, 140.0], ["M9", 386.972, 143.6], ["M9", 393.372, 129.2], ["M9", 393.372, 132.8], ["M9", 393.372, 136.4], ["M9", 393.372, 140.0], ["M9", 393.372, 143.6], ["M9", 399.772, 129.2], ["M9", 399.772, 132.8], ["M9", 399.772, 136.4], ["M9", 399.772, 140.0], ["M9", 399.772, 143.6],
    ["M9", 438.172, 129.2], ["M9", 438.172, 132.8], ["M9", 438.172, 136.4], ["M9", 438.172, 140.0], ["M9", 438.172, 143.6], ["M9", 444.572, 129.2], ["M9", 444.572, 132.8], ["M9", 444.572, 136.4], ["M9", 444.572, 140.0], ["M9", 444.572, 143.6],
    ["M9", 489.372, 129.2], ["M9", 489.372, 132.8], ["M9", 489.372, 136.4], ["M9", 489.372, 140.0], ["M9", 489.372, 143.6], ["M9", 495.772, 129.2], ["M9", 495.772, 132.8], ["M9", 495.772, 136.4], ["M9", 495.772, 140.0], ["M9", 495.772, 143.6],
    ["M9", 540.572, 129.2], ["M9", 540.572, 132.8], ["M9", 540.572, 136.4], ["M9", 540.572, 140.0], ["M9", 540.572, 143.6], ["M9", 546.972, 129.2], ["M9", 546.972, 132.8], ["M9", 546.972, 136.4], ["M9", 546.972, 140.0], ["M9", 546.972, 143.6],
    ["M9", 591.772, 129.2], ["M9", 591.772, 132.8], ["M9", 591.772, 136.4], ["M9", 591.772, 140.0], ["M9", 591.772, 143.6], ["M9", 598.172, 129.2], ["M9", 598.172, 132.8], ["M9", 598.172, 136.4], ["M9", 598.172, 140.0], ["M9", 598.172, 143.6],
    ["M9", 636.572, 129.2], ["M9", 636.572, 132.8], ["M9", 636.572, 136.4], ["M9", 636.572, 140.0], ["M9", 636.572, 143.6], ["M9", 642.972, 129.2], ["M9", 642.972, 132.8], ["M9", 642.972, 136.4], ["M9", 642.972, 140.0], ["M9", 642.972, 143.6], ["M9", 649.372, 129.2], ["M9", 649.372, 132.8], ["M9", 649.372, 136.4], ["M9", 649.372, 140.0], ["M9", 649.372, 143.6],
    ["M9", 687.772, 129.2], ["M9", 687.772, 132.8], ["M9", 687.772, 136.4], ["M9", 687.772, 140.0], ["M9", 687.772, 143.6], ["M9", 694.172, 129.2], ["M9", 694.172, 132.8], ["M9", 694.172, 136.4], ["M9", 694.172, 140.0], ["M9", 694.172, 143.6],
    ["M9", 738.972, 129.2], ["M9", 738.972, 132.8], ["M9", 738.972, 136.4], ["M9", 738.972, 140.0], ["M9", 738.972, 143.6], ["M9", 745.372, 129.2], ["M9", 745.372, 132.8], ["M9", 745.372, 136.4], ["M9", 745.372, 140.0], ["M9", 745.372, 143.6]
]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_write.waiting", "u_cfg_xing.cfg_ack_q", "u_cfg_xing.cfg_req_q", "u_cfg_xing.cmd_ack_q", "u_cfg_xing.cmd_req_q", "u_status_xing.ack_q", "u_status_xing.req_q", "u_reset.u_core_pclk_reset_sync.stage_q"]
reason = "four-phase request and acknowledge of the configuration, command and status handshakes, the core side's request for a configuration after its reset, and the release of the core reset's copy on pclk (after the sequencer's reset stage) and back on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_reset_sync.stage_q", "u_reset.u_link_reset_sync.stage_q", "u_reset.u_stream_reset_sync[*].u_sync.stage_q", "u_reset.u_core_out_sync.stage_q"]
modes = ["func"]
reason = "the core reset, asserted asynchronously and released through its own synchronizer for the reset pipeline, one beside each stream and the link, and a second stage chain after the pipeline's synchronizer whose output releases the core reset's copy on pclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_rst_pclk_sync.stage_q"]
modes = ["func"]
reason = "rst_n's own reset synchronizer on pclk for the commands: cleared at once by each fall of rst_n, it clears the commands written before it, and it releases two pclk edges after rst_n rises"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_reset.u_rst_level_sync.stage_q"]
reason = "rst_n sampled on pclk as a level for the commands, which still shows a release that a fall has cleared from the commands' reset synchronizer before the next edge"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_reset.u_apb_reset_sync.stage_q"]
modes = ["func"]
reason = "the APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_pclk_reset_sync.stage_q"]
modes = ["func"]
reason = "the core reset's copy on pclk, asserted asynchronously by rst_n and released only once the core side's reset has been applied; it clears the APB side of the command handshake, which the core reset abandons"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_out_sync.stage_q[1]"]
to = ["u_reset.u_core_pclk_reset_sync.stage_q"]
modes = ["func"]
reason = "release of the core reset's copy on pclk: the pclk chain, cleared at once by rst_n, shifts in the output of a clk chain that rst_n also clears at once and that rises with the sequencer's reset stage, after the core side's reset has been applied"

[[crossing]]
scheme = "qualified"
from = ["u_status_xing.hold_q"]
to = ["u_status_xing.mirror"]
reason = "status snapshot held on the core side while the request is up; the APB side copies it once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_xing.cfg_hold_q"]
to = ["u_cfg_xing.core_chan_en", "u_cfg_xing.core_corr_scale", "u_cfg_xing.core_readout_shift"]
reason = "configuration snapshot held on the APB side while the request is up; the core side captures it once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_xing.cmd_hold_q"]
to = ["u_cfg_xing.cmd_clear", "u_cfg_xing.cmd_realign"]
reason = "command bits held on the APB side while the request is up; the core side takes them once the synchronized request arrives"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are words, so the two low byte-address bits are ignored"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan data into the partitions' chains; in func mode scan_en is 0, so no flop selects its scan input, as the equivalence check with scan_en at 0 shows, and the SDC keeps only the hold check of these ports"
