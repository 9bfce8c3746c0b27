# Final report hook: the extracted parasitics again for each corner, then the stage summary
# The stock report reads the SPEF once, which leaves the fast corner a few ps off.

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(IQR_SCRIPTS)/reports.tcl
report_stage_summary final
