# Timing ECO on a routed, filled database, by threshold voltage swaps alone
# Run through the ORFS make environment of a level with FLOW_VARIANT=eco. The routed database
# comes in as eco_in.odb (a copy of base/6_final.odb) and leaves as 6_1_fill.odb, from which the
# stock final report and GDS steps go on. The kit's flavours of a cell share its footprint and
# pins, so a swap leaves every wire in place and needs only a new GDS.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The top's clock session (eco_clock.tcl) hands on its database by IQR_ECO_INPUT.
if {[info exists ::env(IQR_ECO_INPUT)] && $::env(IQR_ECO_INPUT) ne ""} {
  read_db $::env(RESULTS_DIR)/$::env(IQR_ECO_INPUT)
} else {
  read_db $::env(RESULTS_DIR)/eco_in.odb
}

# Parasitics first and the functional mode's constraints after them, in the order sign-off
# reads them, so that the port budgets follow the built tree. Shift mode meets hold with margin
# on the routed top, and its setup has hundreds of ps to spare. The parasitics are the final
# report's (eco_in.spef): extract_parasitics in this session would drop the router's patches
# from the database written below.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_in.spef
}
set ::clock_tree_built 1
read_sdc $::env(IQR_ECO_SDC)
set_propagated_clock [all_clocks]

set setup_margin $::env(IQR_ECO_SETUP_MARGIN)
set hold_margin $::env(IQR_ECO_HOLD_MARGIN)
set hold_guard $::env(IQR_ECO_HOLD_GUARD)
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

# Faster and slower flavours of a master, where the library has them
set faster {_R _L _L _SL}
set slower {_SL _L _L _R}
proc flavour {master order} {
  foreach {from to} $order {
    if {[string match "*$from" $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$name]]} {
        return $name
      }
    }
  }
  return ""
}

proc failing_paths {side corner margin} {
  find_timing_paths -path_delay $side -corner $corner -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1
}

proc report_slack {label} {
  foreach {side corner} [list max $::slow min $::slow max $::fast min $::fast] {
    set paths [failing_paths $side $corner 0]
    set worst 0.0
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "eco: %s, %s %s: %d endpoints below zero, worst %.2f ps" $label \
      [expr {$side eq "max" ? "setup" : "hold"}] $corner [llength $paths] $worst]
    foreach path [lrange [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 4] {
      puts [format "eco:   %.2f ps at %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Cells on a path that may be swapped: registers, logic and buffers, not macros or clock gates
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend cells $cell
  }
  return $cells
}

# Every cell on the failing paths, gathered before any swap, since a swap leaves the paths
# found before it stale
proc candidates {side corner margin} {
  set names {}
  foreach path [failing_paths $side $corner $margin] {
    foreach cell [path_cells $path] {
      dict set names [get_full_name $cell] 1
    }
  }
  if {![dict size $names]} {
    return {}
  }
  return [get_cells [dict keys $names]]
}

# Worst setup slack at any pin of a cell, inputs included, so that a register's own setup counts
proc worst_setup_at {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

report_slack before
set swaps 0

# Slew: the drivers of pins within 10% of the slew limit, and the cells that drive their
# inputs, move to a faster flavour, whose stronger drive sharpens the edge. Sign-off's
# extraction put link-09's slews up to 8% over this session's.
proc slew_violators {} {
  set report $::env(RESULTS_DIR)/eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}

# The kit's Liberty allows 320 ps. The limit set here lives only in this session.
set_max_transition 288 [current_design]
for {set round 1} {$round <= 3} {incr round} {
  set cells {}
  foreach pin [slew_violators] {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] \
      -filter "direction==output && is_hierarchical==0"]
    if {![llength $driver]} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    dict set cells [get_full_name $cell] 1
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set source [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] \
        -filter "direction==output && is_hierarchical==0"]
      if {[llength $source]} {
        dict set cells [get_full_name [get_cells -of_objects $source]] 1
      }
    }
  }
  set changed 0
  foreach name [dict keys $cells] {
    set cell [get_cells $name]
    if {[[sta::sta_to_db_inst $cell] isBlock] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set faster_name [flavour [get_property $cell ref_name] $faster]
    if {$faster_name ne ""} {
      replace_cell $cell $faster_name
      incr changed
    }
  }
  incr swaps $changed
  puts "eco: slew round $round, [llength [slew_violators]] pins within 10% of the limit, $changed cells swapped"
  if {!$changed} {
    break
  }
}

# Setup: cells on late paths move to a faster flavour
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach cell [candidates max $slow $setup_margin] {
    set name [flavour [get_property $cell ref_name] $faster]
    if {$name ne ""} {
      replace_cell $cell $name
      incr changed
    }
  }
  incr swaps $changed
  puts "eco: setup round $round, $changed cells swapped"
  if {!$changed} {
    break
  }
}

# Hold: cells on early paths move to a slower flavour where setup keeps its guard
for {set round 1} {$round <= 6} {incr round} {
  set changed 0
  foreach cell [candidates min $fast $hold_margin] {
    set name [flavour [get_property $cell ref_name] $slower]
    if {$name eq "" || [worst_setup_at $cell] < $hold_guard} {
      continue
    }
    replace_cell $cell $name
    incr changed
  }
  incr swaps $changed
  puts "eco: hold round $round, $changed cells swapped"
  if {!$changed} {
    break
  }
}

report_slack after
puts "eco: $swaps swaps in all"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
