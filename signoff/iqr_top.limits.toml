# IQR top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Lanes from the PHY on the south edge
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.35]

# Carrier streams to the DFE across the north channel
[[timing.port]]
name = "car_ready"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "car_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Configuration ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0

[[goal]]
figure = "bench_lane_gbps"
min = 256

[[goal]]
figure = "bench_marker_latency_cycles"
max = 24

# Outline: the link row with channels of at most 12 um, and the band to the north
[[goal]]
figure = "die_area_um2"
max = 114500
