# Placed timing of the top in one mode at one corner, with the mode's own SDC
# Run through the ORFS make environment with one name in CORNERS.

set mode $::env(IQR_MODE)
set odb $::env(IQR_TIMING_ODB)
set report $::env(IQR_TIMING_REPORT)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
read_sdc $::env(IQR_ROOT)/constraints/iqr_top_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Cells and utilization (cells, taps and macros over the core)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -glob [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE_WELLTAP - ENDCAP* { set tap_area [expr {$tap_area + $area}] }
    default {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]

set channel [open $report w]
puts $channel "mode $mode, corner $::env(CORNERS), [file tail $odb], placement parasitics, ideal clocks"
puts $channel [format "cells %d, cell area %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" \
  $cells $cell_area $tap_area $macro_area $core_area]
puts $channel [format "utilization %.1f%% (cells, taps and macros over the core), %.1f%% of the area beside the macros" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area + $tap_area) / $free_area}]]
close $channel

# Slack, the worst endpoints and paths, and the paths across the link boundary
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
set links [get_cells u_link*]
report_checks -path_delay max -from $links -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -to $links -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
puts "timing: $mode at $::env(CORNERS) in $report"
