# Global placement hook: scan stitching by location, then the constraint check
# Chains 0 to 2 take the clk flops and chain 3 the ring_clk flops. Each clock's flops are
# ordered in a serpentine over bands of rows, from the north edge down, and the clk order is
# cut into three chains of equal length. SDFH has only QN, so every stage inverts. A chain
# with an odd number of flops ends in an inverter and an even one in a buffer, so each chain
# shifts its input to its output unchanged.

source $::env(IQR_SCRIPTS)/checks.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# An instance's signal input or output pins
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) ||
        ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

# Driver of a net (instance pin or input port), NULL if it has none
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# The input port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs [signal_pins $inst input]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A synchronizer's first stage takes D from a flop of another clock.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
    return 0
  }
  set source [$driver getInst]
  set source_clock [$source findITerm CLK]
  if {$source_clock eq "NULL"} {
    return 0
  }
  return [expr {[clock_port $source_clock] ne $clock}]
}

# Scan flops by clock
set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "scan: [$inst getName] is clocked from '$clock', not clk or ring_clk"
  }
  lappend flops($clock) $inst
}

# Serpentine order: bands of 8 rows from the north, west to east in even bands
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set die_top [[$block getDieArea] yMax]
proc serpentine_key {inst} {
  upvar 1 band band die_top die_top
  lassign [$inst getLocation] x y
  set row [expr {($die_top - $y) / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along]
}
# lsort is stable, so sorting by position along the band and then by band keeps the serpentine.
foreach clock {clk ring_clk} {
  set keyed [lmap inst $flops($clock) {list {*}[serpentine_key $inst] $inst}]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered($clock) [lmap entry $keyed {lindex $entry 2}]
}

set clk_count [llength $ordered(clk)]
set share [expr {($clk_count + 2) / 3}]
set chains(0) [lrange $ordered(clk) 0 [expr {$share - 1}]]
set chains(1) [lrange $ordered(clk) $share [expr {2 * $share - 1}]]
set chains(2) [lrange $ordered(clk) [expr {2 * $share}] end]
set chains(3) $ordered(ring_clk)

# The net that a scan input port feeds, past any port buffer
proc scan_source_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  while {[llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    set inst [$load getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[lindex [signal_pins $inst output] 0] getNet]
  }
  return $net
}

# The load that a scan output port is reached from (port or port buffer input); the tie cell
# that drove it is removed once it drives nothing.
proc scan_sink_load {block port} {
  set bterm [$block findBTerm $port]
  set load $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      break
    }
    set load [lindex [signal_pins $inst input] 0]
    set net [$load getNet]
  }
  $load disconnect
  if {$driver ne "NULL" && ![string match "*dbBTerm*" $driver]} {
    set tie [$driver getInst]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  return $load
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock flops end first last"
foreach chain {0 1 2 3} {
  set members $chains($chain)
  set clock [expr {$chain == 3 ? "ring_clk" : "clk"}]
  if {![llength $members]} {
    error "scan: chain $chain has no flops"
  }

  # No chain ends on a synchronizer's first stage: move the last other flop to the end.
  if {[first_stage [lindex $members end] $clock]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $members $index] $clock]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set last [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $last]]
  }

  # Nothing read scan_in before stitching, so the port got no buffer: the chain starts with one.
  set source [scan_source_net $block "scan_in\[$chain\]"]
  if {[llength [$source getBTerms]]} {
    set start_cell [odb::dbInst_create $block $buffer_master "scan_start_$chain"]
    [lindex [signal_pins $start_cell input] 0] connect $source
    lassign [[lindex [$source getBTerms] 0] getFirstPinLocation] found x y
    set source [odb::dbNet_create $block "scan_in_$chain"]
    [lindex [signal_pins $start_cell output] 0] connect $source
    $start_cell setLocation $x $y
    $start_cell setPlacementStatus PLACED
  }
  [[lindex $members 0] findITerm SI] connect $source
  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [lindex $members [expr {$index - 1}]]
    [[lindex $members $index] findITerm SI] connect [[$previous findITerm QN] getNet]
  }

  set last [lindex $members end]
  set inverting [expr {[llength $members] % 2}]
  set end_master [expr {$inverting ? $inverter_master : $buffer_master}]
  set end_cell [odb::dbInst_create $block $end_master "scan_end_$chain"]
  [lindex [signal_pins $end_cell input] 0] connect [[$last findITerm QN] getNet]
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [lindex [signal_pins $end_cell output] 0] connect $out_net
  set load [scan_sink_load $block "scan_out\[$chain\]"]
  $load connect $out_net
  lassign [$last getLocation] x y
  $end_cell setLocation $x $y
  $end_cell setPlacementStatus PLACED

  puts $report "$chain $clock [llength $members] [$end_master getName] [[lindex $members 0] getName] [$last getName]"
  puts "scan: chain $chain on $clock, [llength $members] flops, ends in [$end_master getName]"
}
close $report

# The half-density strips along the SRAM pin edges have kept global placement away from the
# pins. The detailed placer takes any blockage as a full one, so they go now.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

check_constrained $::env(REPORTS_DIR)/check_setup.rpt
