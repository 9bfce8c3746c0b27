# Top level, scan shift mode

# Shift mode holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

set clk_period 10000
source [file join [file dirname [info script]] iqr_top.sdc]
