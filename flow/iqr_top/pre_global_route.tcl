# Global route hook, before the route: the clock's nets are routed first, the signals after them
#
# The clock's nets above the leaves (trunk, H-trees, delay chains, column drivers) route on M6
# and M7 only, and the trunk's last net and the three H-tree rows run along the strip between
# the link row and the SRAMs, where the top's horizontal signals use M6 too. Routed together,
# the signals took M6 on the root's row and the global router sent clk_trunk_2_net north to
# y = 167 um and back in a staircase (212.6 um of route for a 142.9 um half perimeter): link
# pins 245.7 to 255.6 ps and registers up to 517 ps at global route, setup -70.5 ps. A small
# change in the placement moved that route (runs/clock_route_01.rst).
#
# So the flow's first full global_route is done in two passes: the signal nets lose their pins
# for a moment and the clock nets are routed alone, on the whole capacity; then the signals get
# their pins back and are routed incrementally around the clock routes, which stay as they are.
# Every later call (the repair steps' incremental routes) goes to the router unchanged.

rename global_route iqr_global_route
set ::iqr_clock_first_done 0

proc global_route {args} {
  if {$::iqr_clock_first_done || "-start_incremental" in $args || "-end_incremental" in $args} {
    return [iqr_global_route {*}$args]
  }
  set ::iqr_clock_first_done 1
  set block [ord::get_db_block]

  # Signal nets: every net that is not a clock, supply or special net and has instance pins
  set held {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {CLOCK POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    lappend held [list $net $iterms]
    foreach iterm $iterms {
      $iterm disconnect
    }
  }
  puts "clock first: [llength $held] signal nets held back, the clock nets routed alone"
  set report_args {}
  set index [lsearch -exact $args -congestion_report_file]
  if {$index >= 0} {
    set report_args [lrange $args $index [expr {$index + 1}]]
  }
  iqr_global_route {*}$args

  iqr_global_route -start_incremental
  foreach entry $held {
    lassign $entry net iterms
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  puts "clock first: [llength $held] signal nets routed around the clock routes"
  iqr_global_route -end_incremental {*}$report_args
}
