kind = "block"
kit = "asap7"
cells = 31000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 3.33334
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"
max = 5427.0
