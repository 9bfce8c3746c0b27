# IQR top level with its four hardened links
include = ["signoff/iqr_top.limits.toml", "signoff/iqr_top_crossings.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/topflow/results/asap7/iqr_top/base/1_2_yosys.v"
odb = "build/topflow/results/asap7/iqr_top/eco/6_final.odb"
gds = "build/topflow/results/asap7/iqr_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqr_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "iqr_link"
lef = "build/topflow/link_abstract/iqr_link.lef"
gds = "build/flow/iqr_link/results/asap7/iqr_link/eco/6_final.gds"
lib = { slow = "build/topflow/link_abstract/iqr_link_slow.lib", typical = "build/topflow/link_abstract/iqr_link_typical.lib", fast = "build/topflow/link_abstract/iqr_link_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location in the flow, after synthesis"

# Drivers and loads, and the budgets in shift mode, where the locked entries name only func
[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "car_ready"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "car_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Scan chains shift at 100 MHz
[[timing.port]]
name = "scan_in"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

# In the functional mode the scan outputs carry no data and need only settle in the cycle
[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 8

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 0.5]
load_ff = 8

# Resets are asynchronous and bounded by set_max_delay alone
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

# The PHY, the DFE and the ring master drive through a BUFx4; outputs see 8 fF
[[timing.port]]
name = "lane_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "car_ready"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "car_*"
load_ff = 8

[[timing.port]]
name = "ring_in_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
load_ff = 8

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"
