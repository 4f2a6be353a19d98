kind = "block"
kit = "asap7"
cells = 20000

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

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_32x46 = 0.6

# outline fixed at RTL freeze: 132.894 x 132.840 um
[[goal]]
figure = "die_area_um2"
max = 17653.7
