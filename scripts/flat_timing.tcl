# Setup and hold of the flat top with its four links, SS and FF, func and shift (OpenSTA)

proc fail {message} {
  puts "flat-timing: FAIL $message"
  exit 1
}

source [file join [file dirname [info script]] load_flat.tcl]
if {![info exists ::env(FLAT_OUT)]} {
  fail "FLAT_OUT is not set"
}
set out $::env(FLAT_OUT)
file mkdir $out

# Path groups: the whole design, the top's own paths, and for each link its own paths and
# those that cross its pins inwards and outwards
set groups {all top}
foreach link $links {
  lappend groups $link "top to $link" "$link to top"
}

# A slack in ps to one decimal, keeping the < of a sum cut short
proc figure {value} {
  if {![regexp {^(<?)(-?[0-9.eE+-]+)$} $value -> bound number] || ![string is double -strict $number]} {
    return $value
  }
  return "$bound[format %.1f $number]"
}

proc slack_value {value} {
  return [string trimleft $value <]
}

# The SDC's clock arrival procedures read one corner at a time, so each corner and mode is
# timed in a session of its own, which runs this script again with FLAT_CORNER and FLAT_MODE.
if {![info exists ::env(FLAT_CORNER)]} {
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
      set start [clock seconds]
      set status [catch {exec $sta_binary -no_init -no_splash -threads 4 -exit [info script] >$log 2>@1}]
      puts "flat-timing: $mode $corner took [expr {[clock seconds] - $start}] s, log $log"
      if {$status} {
        set failed 1
      }
    }
  }

  foreach corner $corners {
    foreach mode $modes {
      puts ""
      puts [format "%-18s %10s %10s %10s %10s   (%s %s, ps)" paths "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
        $mode $corner]
      set summary $out/summary_${mode}_$corner.txt
      if {![file exists $summary]} {
        puts "session failed, see $out/flat_${mode}_$corner.log"
        set failed 1
        continue
      }
      set channel [open $summary]
      set lines [split [string trim [read $channel]] "\n"]
      close $channel
      set found {}
      foreach line $lines {
        if {[catch {llength $line} count] || $count != 5} {
          puts "line not understood: $line"
          set failed 1
          continue
        }
        lassign $line group setup_wns setup_tns hold_wns hold_tns
        lappend found $group
        set values [list $setup_wns $setup_tns $hold_wns $hold_tns]
        set mark ""
        foreach value $values {
          if {![string is double -strict [slack_value $value]] || [slack_value $value] < 0} {
            set mark " <- FAIL"
            set failed 1
          }
        }
        puts [format "%-18s %10s %10s %10s %10s%s" $group {*}[lmap value $values {figure $value}] $mark]
      }
      if {$found ne $groups} {
        puts "groups found: $found"
        set failed 1
      }
    }
  }
  puts "\nA link's own paths start and end at its registers. Those into and out of it pass one of its input or output pins."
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
set start [clock seconds]
load_flat $corner $mode $out/libraries
check_annotation $out/annotation_${mode}_$corner.rpt
check_clocked
puts "flat-timing: design loaded in [expr {[clock seconds] - $start}] s"

# Worst slack and total negative slack of all paths, or of a filtered set. A filtered set
# counts the worst path to each endpoint, at most path_limit of them in a path group, and a
# sum that may have been cut short there is marked.
set path_limit 20000
proc path_slacks {side filter} {
  global path_limit
  if {![llength $filter]} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  set path_ends [find_timing_paths -path_delay $side {*}$filter -sort_by_slack \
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

# Filters of the groups
set top_cells {}
foreach cell [get_cells *] {
  if {[get_full_name $cell] ni $links} {
    lappend top_cells $cell
  }
}
set top_starts [concat $top_cells [all_inputs -no_clocks]]
set top_ends [concat $top_cells [all_outputs]]
set filters [dict create all {} top [list -from $top_starts -to $top_ends]]
set boundary {}
foreach link $links {
  set cells [get_cells $link/*]
  set inputs {}
  set outputs {}
  foreach pin [get_pins $link/*] {
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
      default { fail "$link has a pin [get_full_name $pin] that is neither input nor output" }
    }
  }
  if {![llength $inputs] || ![llength $outputs]} {
    fail "$link has [llength $inputs] input and [llength $outputs] output pins"
  }
  lappend boundary {*}$inputs {*}$outputs
  dict set filters $link [list -from $cells -to $cells]
  dict set filters "top to $link" [list -through $inputs]
  dict set filters "$link to top" [list -through $outputs]
}

set summary [open $out/summary_${mode}_$corner.txt w]
foreach group $groups {
  set group_start [clock seconds]
  lassign [path_slacks max [dict get $filters $group]] setup_wns setup_tns
  lassign [path_slacks min [dict get $filters $group]] hold_wns hold_tns
  puts $summary [list $group $setup_wns $setup_tns $hold_wns $hold_tns]
  puts "flat-timing: $mode $corner $group setup [figure $setup_wns] / [figure $setup_tns],\
    hold [figure $hold_wns] / [figure $hold_tns] ([expr {[clock seconds] - $group_start}] s)"
}
close $summary

# Worst paths, overall and across the link pins
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} \
  > $out/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} \
  > $out/hold_${mode}_$corner.rpt
report_checks -path_delay max -through $boundary -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins} > $out/setup_boundary_${mode}_$corner.rpt
report_checks -path_delay min -through $boundary -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins} > $out/hold_boundary_${mode}_$corner.rpt
puts "flat-timing: $mode $corner done in [expr {[clock seconds] - $start}] s"
