# Clock tree hook (SKIP_CTS_REPAIR_TIMING = 1): the SRAMs join the register tree, and the
# port budgets follow the tree, so the SDC is read again before timing repair.

source $::env(IQR_SCRIPTS)/clock_tree.tcl
attach_macro_clocks clk

# The builder balances the trees below the clock gates against the ungated tree only coarsely,
# which left link-08's sinks 35 ps apart (SRAMs latest). The late SRAM buffers move up a level,
# and the early subtrees are padded.
raise_macro_clocks
pad_clock_tree 3
detailed_placement

# Latencies are measured with the clock wires estimated, before the SDC reads them.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(IQR_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "placement: $violations violations after timing repair"
}

source $::env(IQR_SCRIPTS)/reports.tcl
report_stage_summary cts
