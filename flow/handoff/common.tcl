# Shared by the hand-off sessions (openroad and sta)

set handoff_root [file normalize [file join [file dirname [info script]] ../..]]

proc fail {message} {
  puts "handoff: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input {name} {
  set path [setting $name]
  if {![file readable $path] || [file size $path] == 0} {
    fail "$name: no file $path"
  }
  return $path
}

# Kit cells, SRAMs and the ungated clock gate views as the own checks read them, and at the
# top the link's view for the corner
source $handoff_root/scripts/load_flat.tcl

proc read_views {corner scratch} {
  # The kit's libraries give a few arcs from output pins, which are dropped.
  suppress_msg 1212
  read_libraries $corner $scratch
  if {[info exists ::env(HANDOFF_LINK_LIB)]} {
    read_liberty [input HANDOFF_LINK_LIB]
  }
  # The first library read sets the units, and the hand-off files are in ps and fF.
  if {abs([sta::time_ui_sta 1.0] / 1e-12 - 1) > 1e-6 || abs([sta::capacitance_ui_sta 1.0] / 1e-15 - 1) > 1e-6} {
    fail "the session's units are not ps and fF"
  }
}

# The sign-off extraction divides the SPEF's paths with | and keeps the slashes of the flat
# names. A database holds those names as they are, and OpenSTA ignores *DIVIDER, so openroad
# reads with the file's divider. A Verilog netlist escapes the slashes, and sta reads with /.
proc read_parasitics {spef} {
  set divider /
  if {[llength [info commands ::ord::get_db]]} {
    set channel [open $spef]
    set divider ""
    for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
      if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
        break
      }
    }
    close $channel
    if {$divider eq ""} {
      fail "$spef has no *DIVIDER line"
    }
  }
  sta::set_path_divider $divider
  set failed [catch {read_spef $spef} message]
  sta::set_path_divider /
  if {$failed} {
    fail "read_spef $spef: $message"
  }
}

# The constraints see the corner and mode by the names that sign-off gives them, as Tcl and
# environment variables.
proc signoff_names {corner mode} {
  set roles {SS slow TT typical FF fast}
  if {![dict exists $roles $corner]} {
    fail "no corner $corner"
  }
  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner] SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
}

# Worst slack in ps over the paths that the options select, or "none"
proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.3f $worst]
}

# Setup and hold over every path, from the data inputs and to the outputs
proc slack_figures {} {
  set figures {}
  foreach {check side} {setup max hold min} {
    lappend figures [list $check all [worst_slack $side]]
    lappend figures [list $check inputs [worst_slack $side -from [all_inputs -no_clocks]]]
    lappend figures [list $check outputs [worst_slack $side -to [all_outputs]]]
  }
  return $figures
}
