# Top level, the flow's constraints: the shared ones with the scan enable switching

source [file join [file dirname [info script]] iqr_top.sdc]

# scan_en has an input delay against each clock, and each domain's flops and link pins see its
# transition against their own clock. The pairs across the domains count the same transition a
# second time, against the 1 ns crossing bound and the other clock's latency, so they are cut.
# Both sign-off modes hold scan_en, so only the flow reads this file.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
