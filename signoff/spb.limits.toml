kind = "block"
kit = "asap7"
cells = 32000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "dt_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rpc_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

# the link serializer sits at the die edge like the deserializers
[[timing.port]]
name = "sp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[limits]
# the top's share of the 3% static drop, the tile taking 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# each SRAM counts as 3 mW for the drop analysis
macro_mw.fakeram7_256x32 = 3.0

# three lanes evaluate 75 hypotheses a crossing
[[goal]]
figure = "bench_hypotheses_per_crossing"
min = 75

# segment leaving a tile to the output port, without contention
[[goal]]
figure = "bench_segment_latency_cycles"
max = 9

# the outline at which the top's own cells fill 52% of the area that the tiles, the SRAMs
# and their halos leave free, the band set to a pair of rows (die 534.060 x 268.920 um)
[[goal]]
figure = "die_area_um2"
max = 143620
