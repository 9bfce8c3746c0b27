# IQR top level with its four hardened links
include = "signoff/iqr_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/topflow/results/asap7/iqr_top/base/1_2_yosys.v"
odb = "build/topflow/results/asap7/iqr_top/base/6_final.odb"
gds = "build/topflow/results/asap7/iqr_top/base/6_final.gds"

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
gds = "build/flow/iqr_link/results/asap7/iqr_link/base/6_final.gds"
lib = { slow = "build/topflow/link_abstract/iqr_link_slow.lib", fast = "build/topflow/link_abstract/iqr_link_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location in the flow, after synthesis"
