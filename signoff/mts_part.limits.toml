# Troilite-MTS partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the 27,000-cell final estimate; both revisions share these limits

[limits]
ir_drop_pct = 0.5                  # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0     # per active 256x128 SRAM

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888                 # 1.125 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# outline at RTL freeze: 187.92 x 111.78 um, 51% of the placeable area on the base netlist
[[goal]]
figure = "die_area_um2"
max = 21006.0
