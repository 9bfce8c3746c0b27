# The globally routed top judged before detailed routing: the clock's latencies, timing in the
# functional mode and clock slews, with parasitics from the global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(IQR_TOP_SCRIPTS)/clock_latency.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/5_1_grt_judge.rpt w]

# Latencies, nominal
clock_latency::report $::env(REPORTS_DIR)/5_1_grt_clock_latency.rpt 0
set latencies [open $::env(REPORTS_DIR)/5_1_grt_clock_latency.rpt]
puts $report [read $latencies]
close $latencies

# Timing in the functional mode
set ::clock_tree_built 1
read_sdc $::env(IQR_ROOT)/constraints/iqr_top_func.sdc
set_propagated_clock [all_clocks]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    puts $report [format "%s %.1f ps %s -> %s" $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Slew at clock pins, worst ten
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  puts $report [format "clock pin slew %.1f ps %s" {*}$entry]
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_electrical.rpt
close $report
