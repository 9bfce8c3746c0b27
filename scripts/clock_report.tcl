# Clock report of the flat design: insertion delay and skew of clk at the slow corner (OpenSTA)
#
#   sta -no_init -no_splash -exit scripts/clock_report.tcl
#
# Environment as for flat_timing.tcl: FLAT_TOP_NETLIST, FLAT_LINK_NETLIST, FLAT_TOP_SPEF and
# FLAT_LINK_SPEF (with {corner}), and CLOCK_REPORT, the report file.

set root [file normalize [file join [file dirname [info script]] ..]]
set report_file $::env(CLOCK_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]

# The specification's limits, in ps
set insertion_limit 595.0
set skew_limit 100.0
set sram_count 28

proc fail {message} {
  global report
  puts $report "clock-report: FAIL $message"
  close $report
  puts "clock-report: FAIL $message"
  exit 1
}

proc input_file {name {corner ""}} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  set path [string map [list "{corner}" $corner] $::env($name)]
  if {![file readable $path] || [file size $path] == 0} {
    fail "$name: no file $path"
  }
  return $path
}

proc line {text} {
  global report
  puts $report $text
  puts $text
}

# Flat design at SS in the functional mode, with the SDC's derates
set corner SS
set links {u_link0 u_link1 u_link2 u_link3}
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib] {
    if {![file readable $library/asap7sc7p5t_$name]} {
      fail "no cell library asap7sc7p5t_$name"
    }
    read_liberty $library/asap7sc7p5t_$name
  }
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeram7_128x64.lib
read_verilog [input_file FLAT_LINK_NETLIST]
read_verilog [input_file FLAT_TOP_NETLIST]
link_design iqr_top

proc read_parasitics {} {
  upvar #0 corner corner links links
  read_spef [input_file FLAT_TOP_SPEF $corner]
  foreach link $links {
    read_spef -path $link [input_file FLAT_LINK_SPEF $corner]
  }
}
read_parasitics
set ::clock_tree_built 1
source $root/constraints/iqr_top_func.sdc
read_parasitics
set_propagated_clock [all_clocks]

# Sinks of clk: every flop and SRAM clock pin (clock gates are part of the tree)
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

# Late and early arrival at each sink, with the derates and without
proc arrivals {} {
  global sinks
  set found {}
  foreach sink $sinks {
    set pin [lindex $sink 0]
    lappend found [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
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

line "Insertion delay of clk at $corner with the SDC's derates, late, in ps"
line [format "%-10s %6s %8s %8s %8s %14s" group sinks min mean max "earliest early"]
set groups [concat $links top all]
foreach group $groups {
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
  line [format "%-10s %6d %8.1f %8.1f %8.1f %14.1f" $group [llength $late] $minimum $mean $maximum \
    [tcl::mathfunc::min {*}$early]]
  if {$group eq "all"} {
    set latest $maximum
    set earliest [tcl::mathfunc::min {*}$early]
  }
}

line ""
line "SRAM clock pins, late, in ps"
set srams 0
foreach sink $sinks arrival $derated {
  if {[lindex $sink 3]} {
    line [format "%-60s %8.1f" [lindex $sink 1] [lindex $arrival 0]]
    incr srams
  }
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

# The plan's segment budgets, without derates, as information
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
