# Insertion delay and skew of clk on the flat design at SS, func mode (OpenSTA)

# The specification's limits, in ps
set insertion_limit 595.0
set skew_limit 100.0
set sram_count 28

proc fail {message} {
  if {[info exists ::report]} {
    puts $::report "clock-report: FAIL $message"
    close $::report
  }
  puts "clock-report: FAIL $message"
  exit 1
}

source [file join [file dirname [info script]] load_flat.tcl]
if {![info exists ::env(CLOCK_REPORT)]} {
  fail "CLOCK_REPORT is not set"
}
set report_file $::env(CLOCK_REPORT)
set scratch [file rootname $report_file]
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc line {text} {
  puts $::report $text
  puts $text
}

set corner SS
set start [clock seconds]
load_flat $corner func $scratch
check_annotation $scratch/annotation.rpt
check_clocked
puts "clock-report: design loaded in [expr {[clock seconds] - $start}] s"

# Sinks of clk: every flop and SRAM clock pin, clock gates being part of the tree
proc group_of {name} {
  foreach link $::links {
    if {[string match "$link/*" $name]} {
      return $link
    }
  }
  return top
}

set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match "ICG*" $cell]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  if {"clk" ni $clocks} {
    continue
  }
  set name [get_full_name [$pin instance]]
  lappend sinks [list $pin $name [group_of $name] [string match "fakeram*" $cell]]
}
if {![llength $sinks]} {
  fail "clk reaches no register"
}

# Late and early arrival of the rising edge at each sink
proc arrivals {} {
  set found {}
  foreach sink $::sinks {
    set pin [lindex $sink 0]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend found [list $late $early]
  }
  return $found
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

set derated [arrivals]
set bounds {}

# Insertion and skew by group, skew being the latest late less the earliest early arrival
line "Clock arrival of clk at $corner with the SDC's derates, in ps"
line [format "%-8s %6s %10s %10s %10s %12s %8s" group sinks "late min" "late mean" "late max" "early min" skew]
foreach group [concat $links top all] {
  set late {}
  set early {}
  foreach sink $sinks arrival $derated {
    if {$group eq "all" || [lindex $sink 2] eq $group} {
      lappend late [lindex $arrival 0]
      lappend early [lindex $arrival 1]
    }
  }
  if {![llength $late]} {
    fail "group $group has no sinks"
  }
  lassign [statistics $late] minimum mean maximum
  set earliest [tcl::mathfunc::min {*}$early]
  dict set bounds $group [list $maximum $earliest]
  line [format "%-8s %6d %10.1f %10.1f %10.1f %12.1f %8.1f" $group [llength $late] $minimum $mean $maximum \
    $earliest [expr {$maximum - $earliest}]]
}
lassign [dict get $bounds all] latest earliest

# Each SRAM against the sinks of its own level or link
line ""
line "SRAM clock pins, in ps (skew against the sinks of the same group)"
line [format "%-52s %-8s %8s %8s %8s" instance group late early skew]
set srams 0
foreach sink $sinks arrival $derated {
  if {![lindex $sink 3]} {
    continue
  }
  lassign $arrival late early
  lassign [dict get $bounds [lindex $sink 2]] group_latest group_earliest
  set skew [expr {max($late - $group_earliest, $group_latest - $early)}]
  line [format "%-52s %-8s %8.1f %8.1f %8.1f" [lindex $sink 1] [lindex $sink 2] $late $early $skew]
  incr srams
}

set skew [expr {$latest - $earliest}]
set failed {}
line ""
line [format "Insertion delay, latest late arrival: %.1f ps (limit %.0f)" $latest $insertion_limit]
line [format "Skew, latest late less earliest early arrival: %.1f ps (limit %.0f)" $skew $skew_limit]
if {$latest > $insertion_limit} {
  lappend failed "insertion delay"
}
if {$skew > $skew_limit} {
  lappend failed skew
}
if {$srams != $sram_count} {
  lappend failed "$srams SRAM clock pins, expected $sram_count"
}

# The plan's segment budgets, without derates, for information. A hierarchical pin has no
# arrival of its own, so a link's clock pin is read at the first buffer inside.
unset_timing_derate
set plain [arrivals]
set link_pin {}
foreach link $links {
  set net [get_nets -quiet $link/clk]
  set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net] : {}}]
  if {![llength $loads]} {
    fail "no clock load inside $link"
  }
  dict set link_pin $link [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
}

line ""
line "The plan's segment budgets at $corner without derates, in ps (information)"
set link_sinks {}
foreach link $links {
  set offsets {}
  foreach sink $sinks arrival $plain {
    if {[lindex $sink 2] eq $link} {
      lappend offsets [expr {[lindex $arrival 0] - [dict get $link_pin $link]}]
      lappend link_sinks [lindex $arrival 0]
    }
  }
  lassign [statistics $offsets] minimum mean maximum
  line [format "%s clock pin to its sinks: %.1f to %.1f, spread %.1f (budget 180 to 230, spread 30)" \
    $link $minimum $maximum [expr {$maximum - $minimum}]]
}
set pins [dict values $link_pin]
line [format "clk port to the link clock pins: %s, matched within %.1f (budget 140 to 230, within 10)" \
  [join [lmap value $pins {format %.1f $value}] ", "] \
  [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
set top_sinks {}
set all_sinks {}
foreach sink $sinks arrival $plain {
  lappend all_sinks [lindex $arrival 0]
  if {[lindex $sink 2] eq "top"} {
    lappend top_sinks [lindex $arrival 0]
  }
}
set top_mean [lindex [statistics $top_sinks] 1]
set link_mean [lindex [statistics $link_sinks] 1]
line [format "Top's own sinks, mean %.1f against the mean link sink %.1f, %.1f apart (budget 15)" \
  $top_mean $link_mean [expr {abs($top_mean - $link_mean)}]]
lassign [statistics $all_sinks] minimum mean maximum
line [format "Spread over every sink %.1f (budget 50), latest sink %.1f (budget 460)" \
  [expr {$maximum - $minimum}] $maximum]

if {[llength $failed]} {
  fail [join $failed ", "]
}
line "clock-report: PASS"
close $report
