# Timing views that carry the SDC's derates (OpenROAD, sourced by the view writers)
#
# write_timing_model takes every delay inside the block at its nominal value and leaves the SDC's
# derates out. The level above derates the view's delay arcs (clock to output) itself, but a
# setup or hold constraint is no delay, so the derate on the block's own clock and data paths
# went missing from its input checks. On link-10's fast view, lane_data[28] asked 81.3 ps of hold
# where the link's own timing, derated, asks 90.7 (5% of its 133 ps clock path and 56 ps data
# path), and flat timing of the top missed hold by 1.5 ps where the top's sign-off read +8.9.
#
# view_derate::write LIBRARY FILE writes the view and then shifts each input's setup and hold
# constraints by what the derates change on that input's worst path: its slack without the
# derates less its slack with them, for each data edge and capturing clock. With the input
# arriving at a fixed time, a constraint differs from the negated slack only by that time and the
# uncertainty, which the difference cancels.

namespace eval view_derate {}

# Worst slack from PORT with EDGE (rise or fall) to registers of CLOCK, min or max, or "" if none
proc view_derate::port_slack {port edge clock delay} {
  set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Slacks of every data input: a dict of {port clock check edge} to slack
proc view_derate::input_slacks {} {
  set slacks {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach clock [all_clocks] {
      foreach {check delay} {hold min setup max} {
        foreach edge {rise fall} {
          set slack [port_slack $port $edge $clock $delay]
          if {$slack ne ""} {
            dict set slacks [list $name [get_name $clock] $check $edge] $slack
          }
        }
      }
    }
  }
  return $slacks
}

# Shift each setup and hold constraint of the Liberty view FILE by SHIFTS, a dict of
# {pin clock check edge} to ps. Every constraint in the view must have a shift.
proc view_derate::patch {file shifts} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set pin ""
  set clock ""
  set check ""
  set edge ""
  set in_values 0
  set patched 0
  set largest 0.0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set check ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set clock ""
      set check ""
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check]} {
    } elseif {[regexp {^\s*timing_type\s*:} $line]} {
      set check ""
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$check ne "" && $edge ne "" && ($in_values || [regexp {values\(} $line])} {
      set in_values 1
      set key [list $pin $clock $check $edge]
      if {![dict exists $shifts $key]} {
        error "view derate: no measured path for $check of $pin ($edge) at $clock in [file tail $file]"
      }
      set shift [dict get $shifts $key]
      set largest [expr {max($largest, abs($shift))}]
      # Every number inside the quotes of the values line(s); tables may run over several lines.
      set line [regsub -all {(-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?)} $line "\[format %.5f \[expr {\\1 + $shift}\]\]"]
      set line [subst -nobackslashes -novariables $line]
      incr patched
      if {[regexp {\);\s*$} $line]} {
        set edge ""
        set in_values 0
      }
    }
    lappend out $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  return [list $patched $largest]
}

proc view_derate::write {library file} {
  write_timing_model -library_name $library $file
  set derated [input_slacks]
  unset_timing_derate
  set nominal [input_slacks]
  set shifts {}
  dict for {key slack} $derated {
    if {![dict exists $nominal $key]} {
      error "view derate: no path without derates for $key"
    }
    dict set shifts $key [expr {[dict get $nominal $key] - $slack}]
  }
  lassign [patch $file $shifts] patched largest
  puts [format "view derate: %d constraints of %s shifted by the derates, at most %.1f ps" \
    $patched [file tail $file] $largest]
}
