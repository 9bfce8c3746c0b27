# Link clock tree against its budget: every clk sink, SRAMs included, 180 to 230 ps with at
# most 20 ps of spread, at the slow corner without derate (make link-clock-latency).
# IQR_STAGE names the database: 4_cts (clock wires estimated on M5) or 6_final (its SPEF).
# Latencies include the port's driving cell, as the SDC models it.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(IQR_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
unset_timing_derate

set clock clk
set lowest 180.0
set highest 230.0
set spread_limit 20.0

# The clock gate above a pin, or "ungated"
proc gate_above {pin} {
  set net [get_nets -of_objects $pin]
  while {[llength $net]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output && is_hierarchical==0"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [regsub -all {\[[0-9]+\]} [get_full_name $cell] {[*]}]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input && is_hierarchical==0"]]
  }
  return ungated
}

# Sinks: register and SRAM clock pins that the clock reaches, clock gates aside
sta::worst_slack_cmd max
set table [open $::env(REPORTS_DIR)/${stage}_clock_latency.rpt w]
puts $table "latency_ps group pin"
set groups {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set latency_ps {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        lappend latency_ps [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $latency_ps]} {
    continue
  }
  # Midway between the early and the late arrival
  set latency [expr {([tcl::mathfunc::min {*}$latency_ps] + [tcl::mathfunc::max {*}$latency_ps]) / 2}]
  set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set group [expr {[$instance isBlock] ? "SRAM" : [gate_above $pin]}]
  dict lappend groups $group $latency
  puts $table [format "%.1f %s %s" $latency $group [get_full_name $pin]]
}
close $table

# Summary by group, then the budget
set all {}
puts [format "%-55s %6s %7s %7s %7s" group sinks min max mean]
foreach group [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $group]]
  lappend all {*}$values
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-55s %6d %7.1f %7.1f %7.1f" $group [llength $values] [lindex $values 0] \
    [lindex $values end] $mean]
}
set all [lsort -real $all]
set minimum [lindex $all 0]
set maximum [lindex $all end]
set spread [expr {$maximum - $minimum}]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "clock latency: %d sinks, %.1f to %.1f ps, mean %.1f, spread %.1f" \
  [llength $all] $minimum $maximum $mean $spread]
# The same sinks with the pin driven as the top's H-tree leaf drives it (a BUFx12f, about 23 ps
# of slew at SS) rather than through the port's driving cell, which the top's tree is built to
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports clk]
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
set port_arrival [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_nets [$port_net getName]] \
  -filter "direction==input && is_hierarchical==0"] {get_property $pin arrival_max_rise}]]
set from_pin {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set latency_ps {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        lappend latency_ps [expr {[$path arrival] * 1e12 - $port_arrival}]
      }
    }
    $paths finish
  }
  if {[llength $latency_ps]} {
    lappend from_pin [expr {([tcl::mathfunc::min {*}$latency_ps] + [tcl::mathfunc::max {*}$latency_ps]) / 2}]
  }
}
set pin_mean [expr {[tcl::mathop::+ {*}$from_pin] / [llength $from_pin]}]
set channel [open $::env(REPORTS_DIR)/${stage}_clock_insertion.txt w]
puts $channel [format "%.1f" $pin_mean]
close $channel
set channel [open $::env(REPORTS_DIR)/${stage}_clock_latest.txt w]
puts $channel [format "%.1f" [tcl::mathfunc::max {*}$from_pin]]
close $channel
puts [format "clock latency from the pin, driven as by the top's tree: %.1f to %.1f ps, mean %.1f" \
  [tcl::mathfunc::min {*}$from_pin] [tcl::mathfunc::max {*}$from_pin] $pin_mean]

if {$minimum < $lowest || $maximum > $highest || $spread > $spread_limit} {
  error [format "clock latency: %.1f to %.1f ps (spread %.1f) is outside %.0f to %.0f ps with %.0f of spread" \
    $minimum $maximum $spread $lowest $highest $spread_limit]
}
puts "clock latency: within the budget"
