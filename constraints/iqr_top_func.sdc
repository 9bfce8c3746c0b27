# Top level, functional mode

# Functional mode holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] iqr_top.sdc]
