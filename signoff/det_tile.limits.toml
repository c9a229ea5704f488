kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "det_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "det_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at the specification's 56% utilization, frozen at RTL freeze: the
# placed cells of 4,002 um2 need a core of 7,146 um2, 7,523 um2 with the core
# margins, and 1% more is allowed for the row and track grid
[[goal]]
figure = "die_area_um2"
max = 7600
