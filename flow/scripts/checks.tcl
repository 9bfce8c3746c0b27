# Flow checks called from the hooks. Each one stops the run with an error.

# Read the SDC again and stop on every pattern that matched nothing.
proc check_constraints_match {sdc} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched "$id $message"
    }
    ::sta::sta_warn_unchecked $id $message
  }
  set failed [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$failed} {
    error "constraints: $sdc does not read: $result"
  }
  if {[llength $::unmatched]} {
    error "constraints: [llength $::unmatched] pattern(s) in $sdc match nothing: [join $::unmatched {; }]"
  }
  puts "constraints: every pattern in $sdc matches"
}

# check_setup must report nothing: no unconstrained endpoint, unclocked register,
# clock on a data pin, combinational loop or generated clock without a master.
proc check_constrained {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "constraints: check_setup is not clean, see $report"
  }
  puts "constraints: check_setup is clean"
}

# Every macro is placed and fixed, inside the core, on the manufacturing grid, in an
# orientation that keeps its pins on a vertical edge, and overlaps no other macro.
proc check_macros_legal {block} {
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend problems "$name is rotated ([$inst getOrient]), which puts its M4 pins on a horizontal edge"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[$a getName] >= [$b getName]} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
          [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        lappend problems "[$a getName] overlaps [$b getName]"
      }
    }
  }
  if {[llength $problems]} {
    error "macros: [join $problems {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Every supply pin of every instance is on VDD or VSS, and both nets pass check_power_grid.
# Before placement only the grid and the macros can be judged.
proc check_supplies {block {floorplanning 0}} {
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  if {[llength $problems]} {
    error "supplies: [llength $problems] supply pin(s) unconnected, first: [lindex $problems 0]"
  }
  foreach net {VDD VSS} {
    set options [expr {$floorplanning ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$options} result]} {
      error "supplies: $net fails check_power_grid: $result"
    }
  }
  puts "supplies: every supply pin connected, VDD and VSS grids pass"
}
