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
