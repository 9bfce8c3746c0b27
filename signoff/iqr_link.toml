# IQR link partition, hardened and placed four times in the top
include = ["signoff/iqr_link.limits.toml", "signoff/iqr_link_crossings.toml"]
design = "designs/iqr_link.json"
patience = 4

[files]
synth = "build/flow/iqr_link/results/asap7/iqr_link/base/1_2_yosys.v"
odb = "build/flow/iqr_link/results/asap7/iqr_link/eco/6_final.odb"
gds = "build/flow/iqr_link/results/asap7/iqr_link/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqr_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqr_link_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location in the flow, after synthesis"

# Link port budgets: every clk boundary signal is registered on both sides, and of the
# 970 ps left after uncertainty the top's side takes 600 (plan, Link port budgets)
[[timing.port]]
name = "lane_*"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "sched_grant_*"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rd_*"
output_ns = [0.0, 0.6]
load_ff = 4

[[timing.port]]
name = "sched_push"
output_ns = [0.0, 0.6]
load_ff = 4

[[timing.port]]
name = "sched_bank_busy"
output_ns = [0.0, 0.6]
load_ff = 4

# Ring, half the ring_clk period on each side
[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 5.0]
load_ff = 4

# Scan chains shift at 100 MHz
[[timing.port]]
name = "scan_in"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 0.5]
load_ff = 4

# Clocks, resets and scan enable: drivers only
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"
