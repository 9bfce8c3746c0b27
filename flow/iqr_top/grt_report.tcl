# The globally routed top judged before detailed routing: the clock's latencies, timing in the
# functional mode and clock slews, with parasitics from the global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(IQR_TOP_SCRIPTS)/clock_latency.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/5_1_grt_judge.rpt w]

proc clock_tree_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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
# The hand-built clock nets (trunk, H-trees, ring_clk feed): the length of their global route, read
# as the gcells that their guides cover in plan, against the half perimeter of their pins. A net
# that the router sent round the corridor's congestion reads well above 1 (top stopped in the
# second clean run: clk_trunk_2_net with 153 guides).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^(clk_(trunk|link_h|top_h)|ring_clk_(trunk|h))} $name]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [clock_tree_centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  array unset cells
  set size 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set size [expr {max($size, min([$box dx], [$box dy]))}]
  }
  if {$size == 0} {
    error "clock route: $name has no global route guides"
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $size} {
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $size} {
        set cells($x,$y) 1
      }
    }
  }
  set length [expr {([array size cells] - 1) * $size / double($dbu)}]
  set ratio [expr {$hpwl > 0 ? $length / $hpwl : 0}]
  puts $report [format "clock route %-28s half perimeter %6.1f um, global route %6.1f um, ratio %.2f%s" \
    $name $hpwl $length $ratio [expr {$hpwl >= 10 && $ratio > 1.2 ? " DETOUR" : ""}]]
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_electrical.rpt
close $report
