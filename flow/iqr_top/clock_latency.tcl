# Clock latencies of the top's sink groups, nominal (no derate), in ps
# The link clk pins, the SRAM clock pins and the top's own registers on clk, at the slow corner
# (late arrival) and the fast corner (early arrival). The caller reads the SDC again afterwards,
# because the derates are cleared here.

namespace eval clock_latency {}

proc clock_latency::register_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match "iqr_link" $cell] && ![string match "fakeram*" $cell] && ![string match "ICG*" $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_latency::arrival {pin corner} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  return [get_property $pin $property]
}

proc clock_latency::spread {pins corner} {
  set times [lmap pin $pins {arrival $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# {group corner} -> {min mean max} for links, srams and registers; with ESTIMATE 0 the session's
# parasitics (a SPEF) stay as they are.
proc clock_latency::measure {{estimate 1}} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  # Clock nets get wire parasitics only once their clock is propagated.
  set_propagated_clock [all_clocks]
  if {$estimate} {
    estimate_parasitics -placement
  }
  set groups [dict create \
    links [get_pins u_link*/clk] \
    srams [lmap cell [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {get_pins [get_full_name $cell]/clk}] \
    registers [register_pins]]
  set result {}
  dict for {group pins} $groups {
    foreach corner {slow fast} {
      dict set result $group $corner [spread $pins $corner]
    }
  }
  return $result
}

proc clock_latency::report {file {estimate 1}} {
  set result [measure $estimate]
  set channel [open $file w]
  puts $channel "clk latency from the port, ps, no derate: min mean max (spread)"
  dict for {group corners} $result {
    dict for {corner values} $corners {
      lassign $values low mean high
      puts $channel [format "%-10s %-5s %7.1f %7.1f %7.1f (%.1f)" $group $corner $low $mean $high [expr {$high - $low}]]
    }
  }
  foreach pin [get_pins u_link*/clk] {
    puts $channel [format "%-24s slow %7.1f fast %7.1f" [get_full_name $pin] \
      [arrival $pin slow] [arrival $pin fast]]
  }
  close $channel
  return $result
}
