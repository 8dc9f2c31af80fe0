kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.840
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline: 1.2 times as tall as wide at 56% starting utilization, fixed at the
# RTL freeze (79.92 x 95.85 um, 7,660 um2); the bound allows rounding to rows
# and tracks only.
[[goal]]
figure = "die_area_um2"
max = 7700.0
