# Clock tree hook (SKIP_CTS_REPAIR_TIMING = 1): the SRAMs join the register tree, and the
# port budgets follow the tree, so the SDC is read again before timing repair.

source $::env(IQR_SCRIPTS)/clock_tree.tcl
attach_macro_clocks clk

# The routed tree comes out about 13 ps faster than the placement estimate shows, which put
# its earliest sinks under 180 ps. The two buffers on the port's net carry every sink, so they
# go to RVT: every latency moves up by about 15 ps and the spread stays as built.
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach root [get_cells -of_objects [get_pins -of_objects [get_nets [$port_net getName]] \
    -filter "direction==input && is_hierarchical==0"]] {
  replace_cell $root [regsub {_SL$} [get_property $root ref_name] _R]
}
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
