# A hand-off SDC read on the hand-off netlist and SPEF in a fresh session, without the sign-off
# helper, against the worst slacks of the session that wrote it (sta)

source [file join [file dirname [info script]] common.tcl]

set level [setting HANDOFF_LEVEL]
set corner [setting HANDOFF_CORNER]
set sdc [input HANDOFF_SDC]
set scratch [setting HANDOFF_SCRATCH]
set tolerance 0.1
file mkdir $scratch

# The file must stand alone: no sourced file and no call into the helper
set channel [open $sdc]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival|dfe_hold_offset)\M|signoff} $line]} {
    fail "[file tail $sdc] line $number does not stand alone: $line"
  }
}
close $channel
if {[llength [info commands at_mean_arrival]]} {
  fail "the sign-off helper is loaded"
}

read_views $corner $scratch
read_verilog [input HANDOFF_NETLIST]
link_design $level
set spef [input HANDOFF_SPEF]
read_parasitics $spef
check_annotation $scratch/annotation.rpt
read_sdc $sdc
check_clocked
read_parasitics $spef

# Against the writer's figures
set expected {}
set channel [open [input HANDOFF_FIGURES]]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 3} {
    fail "figures line not understood: $line"
  }
  dict set expected [lrange $line 0 1] [lindex $line 2]
}
close $channel

set result [open [setting HANDOFF_RESULT].part w]
set failed {}
foreach figure [slack_figures] {
  lassign $figure check paths slack
  set key [list $check $paths]
  if {![dict exists $expected $key]} {
    fail "no written figure for $key"
  }
  set written [dict get $expected $key]
  if {$slack eq "none" || $written eq "none"} {
    set verdict [expr {$slack eq $written ? "same" : "DIFFERS"}]
  } else {
    set verdict [expr {abs($slack - $written) <= $tolerance ? "same" : "DIFFERS"}]
  }
  puts $result [format "%-6s %-6s %-6s %-7s %10s %10s  %s" [setting HANDOFF_MODE] $corner $check $paths \
    $written $slack $verdict]
  if {$verdict ne "same"} {
    lappend failed "$check $paths $written against $slack"
  }
}
close $result
if {[llength $failed]} {
  fail "[file tail $sdc] reads back to other slacks (ps, written against read): [join $failed {, }]"
}
file rename -force [setting HANDOFF_RESULT].part [setting HANDOFF_RESULT]
puts "handoff: [file tail $sdc] reads back to the same slacks within $tolerance ps"
