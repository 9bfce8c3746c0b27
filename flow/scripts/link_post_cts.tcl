# Clock tree hook (SKIP_CTS_REPAIR_TIMING = 1): the port budgets follow the tree, so the SDC
# is read again before timing repair.

set ::clock_tree_built 1
read_sdc $::env(IQR_SDC)
estimate_parasitics -placement

# Tree against the link's latency budget, slow corner
set latency $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_latency -clock clk -digits 1 > $latency
report_clock_skew -digits 1 >> $latency

repair_timing_helper
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "placement: $violations violations after timing repair"
}
