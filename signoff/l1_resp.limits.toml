kind = "block"
kit = "asap7"
cells = 19000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# outline fixed at RTL freeze: 275.778 x 38.340 um
[[goal]]
figure = "die_area_um2"
max = 10573.4
