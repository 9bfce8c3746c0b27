# Flat timing of the top with its four links, from both levels' final netlists and SPEF (OpenSTA)
#
#   sta -no_init -no_splash -exit scripts/flat_timing.tcl
#
# Environment: FLAT_TOP_NETLIST, FLAT_LINK_NETLIST, FLAT_TOP_SPEF and FLAT_LINK_SPEF (with
# {corner} for the corner's name), FLAT_OUT (reports) and optionally FLAT_CORNERS (SS FF) and
# FLAT_MODES (func shift). Each corner and mode is timed in a session of its own, as the
# clock arrival procedures of the SDC read one corner at a time. With FLAT_CORNER and
# FLAT_MODE set, the script is that session.

set root [file normalize [file join [file dirname [info script]] ..]]
set out $::env(FLAT_OUT)
file mkdir $out

proc fail {message} {
  puts "flat-timing: FAIL $message"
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

# A slack in ps to one decimal, keeping a leading < of a cut-short sum
proc figure {value} {
  if {![regexp {^(<?)(-?[0-9.eE+-]+)$} $value -> bound number] || ![string is double -strict $number]} {
    return $value
  }
  return "$bound[format %.1f $number]"
}

if {![info exists ::env(FLAT_CORNER)]} {
  # One session for each corner and mode, then the summary
  set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : "SS FF"}]
  set modes [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : "func shift"}]
  set sta_binary [info nameofexecutable]
  set failed 0
  foreach corner $corners {
    foreach mode $modes {
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_MODE) $mode
      set log $out/flat_${mode}_$corner.log
      file delete $out/summary_${mode}_$corner.txt
      puts "flat-timing: $mode at $corner, log $log"
      if {[catch {exec $sta_binary -no_init -no_splash -threads 4 -exit [info script] >$log 2>@1}]} {
        set failed 1
      }
    }
  }

  puts ""
  puts [format "%-5s %-6s %-9s %10s %10s %10s %10s" mode corner paths "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner $corners {
    foreach mode $modes {
      set summary $out/summary_${mode}_$corner.txt
      if {![file exists $summary]} {
        puts [format "%-5s %-6s session failed, see %s" $mode $corner $out/flat_${mode}_$corner.log]
        set failed 1
        continue
      }
      set channel [open $summary]
      foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line group setup_wns setup_tns hold_wns hold_tns
        set figures [lmap value [list $setup_wns $setup_tns $hold_wns $hold_tns] {figure $value}]
        puts [format "%-5s %-6s %-9s %10s %10s %10s %10s" $mode $corner $group {*}$figures]
        if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns] ||
            $setup_wns < 0 || $hold_wns < 0} {
          set failed 1
        }
      }
      close $channel
    }
  }
  puts "Slacks are in ps. A link row covers the paths through a pin of that instance, the boundary row\nthose through a pin of any link."
  if {$failed} {
    puts "flat-timing: FAIL"
    exit 1
  }
  puts "flat-timing: PASS"
  exit 0
}

# One session: a corner and a mode
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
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
# The SRAMs have a typical view only, which the SDC derates.
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeram7_128x64.lib

read_verilog [input_file FLAT_LINK_NETLIST]
read_verilog [input_file FLAT_TOP_NETLIST]
link_design iqr_top

# Parasitics of the top, then of each link under its instance
proc read_parasitics {} {
  upvar corner corner links links
  read_spef [input_file FLAT_TOP_SPEF $corner]
  foreach link $links {
    read_spef -path $link [input_file FLAT_LINK_SPEF $corner]
  }
}
read_parasitics

# The SDC sets the port loads, which take effect once the SPEF is read again.
set ::clock_tree_built 1
source $root/constraints/iqr_top_$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Every driver that has a load must be annotated, fully.
report_parasitic_annotation -report_unannotated > $out/annotation_${mode}_$corner.rpt
set channel [open $out/annotation_${mode}_$corner.rpt]
set annotation [split [read $channel] "\n"]
close $channel
set headers 0
set listed 0
set unannotated {}
foreach line $annotation {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
    incr headers
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {![string match " *" $line]} {
    fail "annotation report line not understood: $line"
  }
  incr listed
  if {[llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin [get_ports $name]]
  } else {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    fail "unannotated driver $name not found"
  }
  set vertex [lindex [$pin vertices] end]
  if {$vertex eq ""} {
    continue
  }
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      lappend unannotated $name
      break
    }
  }
  $edges finish
}
if {$headers != 2} {
  fail "annotation report not understood"
}
puts "flat-timing: $listed drivers without full parasitics, [llength $unannotated] of them with loads"
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers without full parasitics, such as [lindex $unannotated 0]"
}

# Worst slack and total negative slack, of all paths or of those through some pins. The
# latter come from the worst path to each endpoint, at most path_limit of them, and a sum
# cut short there is marked.
set path_limit 20000
proc path_slacks {side pins} {
  global path_limit
  if {![llength $pins]} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  set path_ends [find_timing_paths -path_delay $side -through $pins -sort_by_slack \
    -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $path_ends]} {
    return [list none none]
  }
  set wns 1e30
  set tns 0.0
  foreach path_end $path_ends {
    set slack [$path_end slack]
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  set tns [sta::time_sta_ui $tns]
  if {[llength $path_ends] >= $path_limit && $slack < 0} {
    set tns "<$tns"
  }
  return [list [sta::time_sta_ui $wns] $tns]
}

set groups [list all {}]
set boundary {}
foreach link $links {
  set pins [get_pins $link/*]
  lappend groups $link $pins
  lappend boundary {*}$pins
}
lappend groups boundary $boundary

set summary [open $out/summary_${mode}_$corner.txt w]
foreach {group pins} $groups {
  lassign [path_slacks max $pins] setup_wns setup_tns
  lassign [path_slacks min $pins] hold_wns hold_tns
  puts $summary [list $group $setup_wns $setup_tns $hold_wns $hold_tns]
  puts "flat-timing: $mode $corner $group setup [figure $setup_wns] / [figure $setup_tns],\
    hold [figure $hold_wns] / [figure $hold_tns]"
}
close $summary

# Worst paths, overall and across the boundary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} \
  > $out/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} \
  > $out/hold_${mode}_$corner.rpt
report_checks -path_delay max -through $boundary -group_path_count 5 -format full_clock_expanded \
  > $out/setup_boundary_${mode}_$corner.rpt
report_checks -path_delay min -through $boundary -group_path_count 5 -format full_clock_expanded \
  > $out/hold_boundary_${mode}_$corner.rpt
