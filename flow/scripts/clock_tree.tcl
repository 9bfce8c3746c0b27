# Clock tree procedures shared by the CTS hooks
# The tree builder puts every macro clock pin on a macro tree of its own and balances it
# against the registers only coarsely, so the SRAM clock pins come off the net before the
# tree and are hung on the register tree after it.

# Clock pins of the SRAM macros, connected or not
proc macro_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc detach_macro_clocks {} {
  foreach pin [macro_clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    $iterm disconnect
    puts "clock tree: [get_full_name $pin] taken off [$net getName]"
  }
}

# Leaf buffers of the ungated tree below a net, those that drive register clock pins
proc ungated_leaf_buffers {net_name} {
  set leaves {}
  set pending [list [get_nets $net_name]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_registers 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input && is_hierarchical==0"] {
      set cell [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        # The builder's dummy loads drive nothing.
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output && is_hierarchical==0"]]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[get_property $load is_register_clock]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output && is_hierarchical==0"]]
    }
  }
  return $leaves
}

# Each unconnected SRAM clock pin gets a buffer of its own beside it, a sibling of the
# nearest leaf buffer of the register tree, so the SRAM is clocked like that leaf's flops.
proc attach_macro_clocks {clock_port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [ungated_leaf_buffers [[[$block findBTerm $clock_port] getNet] getName]]
  set index 0
  foreach pin [macro_clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set nearest_distance inf
    foreach leaf $leaves {
      lassign [[sta::sta_to_db_inst $leaf] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "clock tree: no leaf buffer of the $clock_port tree for [get_full_name $pin]"
    }

    set leaf [sta::sta_to_db_inst $nearest]
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    foreach leaf_pin [$leaf getITerms] {
      if {[$leaf_pin isInputSignal]} {
        [$buffer findITerm [[$leaf_pin getMTerm] getName]] connect [$leaf_pin getNet]
      } elseif {[$leaf_pin isOutputSignal]} {
        [$buffer findITerm [[$leaf_pin getMTerm] getName]] connect $net
      }
    }
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s hung beside %s, %.1f um away" [get_full_name $pin] \
      [$leaf getName] [expr {$nearest_distance / double($dbu)}]]
    incr index
  }
}

# Mean clk arrival (slow corner, as the session's derates give it) below each leaf driver: the
# cells that drive register clock pins, and the SRAM buffers with their one pin
proc leaf_arrivals {} {
  set leaves {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {iqr_link} ||
        [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
      -filter "direction==output && is_hierarchical==0"]
    if {[llength $driver]} {
      dict lappend leaves [sta::sta_to_db_inst [get_cells -of_objects $driver]] \
        [get_property $pin arrival_max_rise]
    }
  }
  return [dict map {name arrivals} $leaves {
    expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
  }]
}

# Worst slew at the register clock pins below each leaf driver
proc leaf_slews {} {
  set slews {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
      -filter "direction==output && is_hierarchical==0"]
    if {[llength $driver]} {
      set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set slew [get_property $pin slew_max_rise]
      if {![dict exists $slews $leaf] || [dict get $slews $leaf] < $slew} {
        dict set slews $leaf $slew
      }
    }
  }
  return $slews
}

proc refresh_clock_timing {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# The next slower threshold voltage flavour of a master, or ""
proc slower_flavour {master} {
  if {[regexp {^(.*)_SL$} $master -> base]} {
    return ${base}_L
  }
  if {[regexp {^(.*)_L$} $master -> base]} {
    return ${base}_R
  }
  return ""
}

# An SRAM buffer that comes more than 5 ps after the median leaf moves one level up, beside the
# parent of its leaf buffer. Beside the leaf, the net that reaches out to a staging bank's pin
# put it 15 to 20 ps after the registers; one level up it comes some 15 ps early, and the tree
# padding brings it in.
proc raise_macro_clocks {{pattern clkbuf_macro_*}} {
  set block [ord::get_db_block]
  refresh_clock_timing
  set leaves [leaf_arrivals]
  set means [lsort -real [dict values $leaves]]
  set median [lindex $means [expr {[llength $means] / 2}]]
  foreach buffer [$block getInsts] {
    if {![string match $pattern [$buffer getName]] || ![dict exists $leaves $buffer]} {
      continue
    }
    set arrival [dict get $leaves $buffer]
    set leaf_net [[$buffer findITerm A] getNet]
    set driver [$leaf_net getFirstOutput]
    if {$arrival < $median + 5.0 || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      puts [format "clock tree: %s stays on %s, %.1f ps against the median leaf %.1f" \
        [$buffer getName] [$leaf_net getName] $arrival $median]
      continue
    }
    set parent_net [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent_net
    puts [format "clock tree: %s moved from %s to %s, %.1f ps against the median leaf %.1f" \
      [$buffer getName] [$leaf_net getName] [$parent_net getName] $arrival $median]
  }
}

# LATE_OFFSET for a leaf below a cell that matches LATE_PATTERN, else 0
proc leaf_offset {leaf late_pattern late_offset} {
  if {$late_pattern eq ""} {
    return 0.0
  }
  set inst $leaf
  while {$inst ne "NULL"} {
    if {[string match $late_pattern [$inst getName]]} {
      return $late_offset
    }
    set driver [[[clock_input $inst] getNet] getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }
  return 0.0
}

# Clock input of a tree cell: A of a buffer, CLK of a clock gate
proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# COUNT pad buffers in front of a tree cell, beside it
proc pad_in_front {inst count} {
  variable pad_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set input [clock_input $inst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set source [$input getNet]
    set pad [odb::dbInst_create $block $master clkpad_$pad_count]
    set net [odb::dbNet_create $block clkpad_${pad_count}_net]
    $net setSigType CLOCK
    [$pad findITerm A] connect $source
    $input disconnect
    $input connect $net
    [$pad findITerm Y] connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set input [$pad findITerm A]
    incr pad_count
  }
}

# Tree padding: every leaf driver (and SRAM buffer) is brought towards the arrival that 98% of
# the leaves reach. Top down, each tree cell gets as many pad buffers in front as the earliest
# leaf below it allows, less what its ancestors got, so one pad serves a whole early subtree.
# Leaves left within a step then go to the next slower threshold voltage, unless the slew at
# their clock pins is already over 45 ps at the slow corner, which a weaker flavour would take
# past the 60 ps limit at TT. A step is a pad's delay, measured after the first round. Leaves below a cell whose name matches LATE_PATTERN aim
# LATE_OFFSET ps after the target.
set ::clock_tree_slew_limit 45.0
proc pad_clock_tree {rounds {late_pattern ""} {late_offset 0.0}} {
  variable pad_count
  set pad_count 0
  set block [ord::get_db_block]
  set step 11.0
  for {set round 1} {$round <= $rounds} {incr round} {
    refresh_clock_timing
    set leaves [leaf_arrivals]
    set means [lsort -real [dict values $leaves]]
    if {$round == 1} {
      set aims [lsort -real [dict values [dict map {leaf mean} $leaves {
        expr {$mean - [leaf_offset $leaf $late_pattern $late_offset]}
      }]]]
      set target [lindex $aims [expr {int(0.98 * ([llength $aims] - 1))}]]
    }

    # Tree cells and their parents, from the leaves up
    set parent {}
    set below {}
    dict for {leaf mean} $leaves {
      set deficit [expr {$target + [leaf_offset $leaf $late_pattern $late_offset] - $mean}]
      set inst $leaf
      while {1} {
        if {![dict exists $below $inst] || [dict get $below $inst] > $deficit} {
          dict set below $inst $deficit
        }
        set driver [[[clock_input $inst] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        dict set parent $inst [$driver getInst]
        set inst [$driver getInst]
      }
    }

    # Top down: what each cell's ancestors gave it, and its own pads
    set given {}
    set padded 0
    set cells [dict keys $below]
    set depth {}
    foreach inst $cells {
      set level 0
      set node $inst
      while {[dict exists $parent $node]} {
        set node [dict get $parent $node]
        incr level
      }
      lappend depth [list $level $inst]
    }
    foreach entry [lsort -integer -index 0 $depth] {
      set inst [lindex $entry 1]
      set carried [expr {[dict exists $parent $inst] ? [dict get $given [dict get $parent $inst]] : 0.0}]
      set count [expr {int(floor(([dict get $below $inst] - $carried + 1.0) / $step))}]
      if {$count > 0 && [clock_input $inst] ne "NULL"} {
        pad_in_front $inst $count
        set carried [expr {$carried + $count * $step}]
        incr padded $count
      }
      dict set given $inst $carried
    }

    # Leaves within a step: slower flavours
    set swapped 0
    if {$round == $rounds} {
      set previous {}
      foreach pass {1 2} {
        refresh_clock_timing
        set slews [leaf_slews]
        dict for {leaf mean} [leaf_arrivals] {
          if {$target + [leaf_offset $leaf $late_pattern $late_offset] - $mean < 3.0 ||
              ([dict exists $slews $leaf] && [dict get $slews $leaf] > $::clock_tree_slew_limit)} {
            continue
          }
          set slower [[ord::get_db] findMaster [slower_flavour [[$leaf getMaster] getName]]]
          if {$slower ne "NULL"} {
            dict set previous $leaf [$leaf getMaster]
            $leaf swapMaster $slower
            incr swapped
          }
        }
        refresh_clock_timing
        dict for {leaf slew} [leaf_slews] {
          if {$slew > $::clock_tree_slew_limit && [dict exists $previous $leaf]} {
            $leaf swapMaster [dict get $previous $leaf]
            incr swapped -1
          }
        }
        set previous {}
      }
    }
    detailed_placement
    puts [format "clock tree: padding round %d, leaves %.1f to %.1f ps, target %.1f, %d pads (step %.1f ps), %d slower" \
      $round [lindex $means 0] [lindex $means end] $target $padded $step $swapped]
    if {$round == 1} {
      refresh_clock_timing
      set after [leaf_arrivals]
      set gains {}
      dict for {leaf mean} $leaves {
        set pads [expr {[dict get $given $leaf]}]
        if {$pads > 0 && [dict exists $after $leaf]} {
          lappend gains [expr {([dict get $after $leaf] - $mean) / ($pads / $step)}]
        }
      }
      if {[llength $gains]} {
        set step [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
      }
    }
  }
  refresh_clock_timing
  set means [lsort -real [dict values [leaf_arrivals]]]
  puts [format "clock tree: %d pad buffers, leaves %.1f to %.1f ps" $pad_count [lindex $means 0] [lindex $means end]]
}
