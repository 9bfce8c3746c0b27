# Timing of the top in one mode with the mode's own SDC, at every corner in CORNERS
# A placed database is timed with placement parasitics and ideal clocks, a final one with its
# extracted parasitics (6_final.spef, one reading a corner) and propagated clocks.

set mode $::env(IQR_MODE)
set odb $::env(IQR_TIMING_ODB)
set report $::env(IQR_TIMING_REPORT)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $odb].spef
set routed [file exists $spef]
if {$routed} {
  set ::clock_tree_built 1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted parasitics, propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics, ideal clocks"
}
read_sdc $::env(IQR_ROOT)/constraints/iqr_top_$mode.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}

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
    CORE_SPACER {}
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
puts $channel "mode $mode, corners $::env(CORNERS), [file tail $odb], $parasitics"
puts $channel [format "cells %d, cell area %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" \
  $cells $cell_area $tap_area $macro_area $core_area]
puts $channel [format "utilization %.1f%% (cells, taps and macros over the core), %.1f%% of the area beside the macros" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area + $tap_area) / $free_area}]]
close $channel

# Slack at each corner, the worst endpoints and paths, and the paths across the link boundary
set links [get_cells u_link*]
foreach corner $::env(CORNERS) {
  set channel [open $report a]
  puts $channel "\n==== corner $corner"
  close $channel
  # Worst and total negative slack at this corner (report_worst_slack takes no corner)
  foreach side {max min} {
    set worst ""
    set total 0.0
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    set channel [open $report a]
    puts $channel [format "%s: worst slack %.2f ps, total negative slack %.2f ps, %d endpoints" \
      [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $paths]]
    close $channel
  }
  report_checks -path_delay max -corner $corner -group_path_count 30 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay max -corner $corner -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 >> $report
  report_checks -path_delay max -corner $corner -from $links -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay max -corner $corner -to $links -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 2 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
}

# Clock latencies of the routed top, no derate (the derates go with this)
if {$routed} {
  source $::env(IQR_TOP_SCRIPTS)/clock_latency.tcl
  clock_latency::report [file rootname $report]_clock.rpt 0
}
puts "timing: $mode in $report"
