kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[limits]
# the tile's share of the 3% static drop, the top taking 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_hypotheses_per_crossing"
min = 75

# the outline at which the tile's cells, with the best segment of each fitted crossing,
# fill 58% of its core (die 124.524 x 119.648 um)
[[goal]]
figure = "die_area_um2"
max = 14900
