# Troilite-MTS partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the 25,000-cell base estimate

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
