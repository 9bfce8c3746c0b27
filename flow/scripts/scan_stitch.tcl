# Scan chains stitched by location, for any level
#
#   scan_stitch CHAINS ?IN_PORT? ?OUT_PORT? ?REPORT?
#
# CHAINS maps each clock port to its chain numbers, e.g. {clk {16 17 18} ring_clk 19}. Chain N
# runs from port IN_PORT[N] to OUT_PORT[N]. Every SDFH flop must be clocked from one of the
# listed clocks. Each clock's flops are ordered in a serpentine over bands of eight rows from the
# north edge down, and cut into equal chains. SDFH has only QN, so every stage inverts, and a
# chain with an odd number of flops ends in an inverter, an even one in a buffer.

namespace eval scan_stitch {
  variable buffer_master BUFx2_ASAP7_75t_R
  variable inverter_master INVx2_ASAP7_75t_R
}

proc scan_stitch::signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) ||
        ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Buffers and inverters: one signal input and one signal output
proc scan_stitch::is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Driver of a net (instance pin or input port), NULL if it has none
proc scan_stitch::net_driver {net} {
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

proc scan_stitch::is_port {object} {
  return [string match "*dbBTerm*" $object]
}

# The input port that clocks a pin, through repeaters and clock gates
proc scan_stitch::clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[is_port $driver]} {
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

# A synchronizer's first stage takes D, through repeaters at most, from a flop of another clock.
proc scan_stitch::first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_port $driver]} {
      return 0
    }
    set source [$driver getInst]
    set source_clock [$source findITerm CLK]
    if {$source_clock ne "NULL"} {
      return [expr {[clock_port $source_clock] ne $clock}]
    }
    if {![is_repeater $source]} {
      return 0
    }
    set net [[lindex [signal_pins $source input] 0] getNet]
  }
  return 0
}

# The net that a scan input port feeds, past any port buffer
proc scan_stitch::source_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      break
    }
    set net [[lindex [signal_pins $inst output] 0] getNet]
  }
  return $net
}

# The load through which a scan output port is reached (the port itself or its buffer's
# input), disconnected from its old driver. A tie cell left driving nothing is removed.
proc scan_stitch::sink_load {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set load $bterm
  set net [$bterm getNet]
  set driver NULL
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_port $driver]} {
      break
    }
    set inst [$driver getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      break
    }
    set load [lindex [signal_pins $inst input] 0]
    set net [$load getNet]
  }
  if {$net eq "NULL"} {
    return $load
  }
  $load disconnect
  if {$driver ne "NULL" && ![is_port $driver]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  return $load
}

# Serpentine order over bands of eight rows from the north edge, west to east in even bands
proc scan_stitch::serpentine {block insts} {
  set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set die_top [[$block getDieArea] yMax]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {($die_top - $y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  # lsort is stable: along the band first, then by band
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc scan_stitch {chains {in_port scan_in} {out_port scan_out} {report ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Scan flops by clock
  foreach {clock numbers} $chains {
    set flops($clock) {}
  }
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_stitch::clock_port [$inst findITerm CLK]]
    if {![info exists flops($clock)]} {
      error "scan: [$inst getName] is clocked from '$clock', which has no chain"
    }
    lappend flops($clock) $inst
  }

  # Each clock's order cut into its chains, the first ones one flop longer
  foreach {clock numbers} $chains {
    set ordered [scan_stitch::serpentine $block $flops($clock)]
    set count [llength $numbers]
    set share [expr {[llength $ordered] / $count}]
    set extra [expr {[llength $ordered] % $count}]
    set first 0
    foreach chain $numbers {
      set length [expr {$share + ($extra > 0)}]
      incr extra -1
      set members($chain) [lrange $ordered $first [expr {$first + $length - 1}]]
      set clock_of($chain) $clock
      incr first $length
    }
  }

  set buffer [$db findMaster $scan_stitch::buffer_master]
  set inverter [$db findMaster $scan_stitch::inverter_master]
  if {$report ne ""} {
    set channel [open $report w]
    puts $channel "chain clock flops end first last"
  }
  foreach chain [lsort -integer [array names members]] {
    set clock $clock_of($chain)
    set stages $members($chain)
    if {![llength $stages]} {
      error "scan: chain $chain on $clock has no flops"
    }

    # A chain never ends on a synchronizer's first stage: the last other flop goes to the end.
    if {[scan_stitch::first_stage [lindex $stages end] $clock]} {
      for {set index [expr {[llength $stages] - 2}]} {$index >= 0} {incr index -1} {
        if {![scan_stitch::first_stage [lindex $stages $index] $clock]} {
          break
        }
      }
      if {$index < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
      }
      set last [lindex $stages $index]
      set stages [concat [lreplace $stages $index $index] [list $last]]
    }

    [[lindex $stages 0] findITerm SI] connect [scan_stitch::source_net $block "$in_port\[$chain\]"]
    for {set index 1} {$index < [llength $stages]} {incr index} {
      set previous [lindex $stages [expr {$index - 1}]]
      [[lindex $stages $index] findITerm SI] connect [[$previous findITerm QN] getNet]
    }

    # End cell beside the last flop, into the output port
    set last [lindex $stages end]
    set end_master [expr {[llength $stages] % 2 ? $inverter : $buffer}]
    set end_cell [odb::dbInst_create $block $end_master "scan_end_$chain"]
    [lindex [scan_stitch::signal_pins $end_cell input] 0] connect [[$last findITerm QN] getNet]
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    [lindex [scan_stitch::signal_pins $end_cell output] 0] connect $out_net
    [scan_stitch::sink_load $block "$out_port\[$chain\]"] connect $out_net
    $end_cell setLocation {*}[$last getLocation]
    $end_cell setPlacementStatus PLACED

    set line "$chain $clock [llength $stages] [$end_master getName] [[lindex $stages 0] getName] [$last getName]"
    if {$report ne ""} {
      puts $channel $line
    }
    puts "scan: chain $chain on $clock, [llength $stages] flops, ends in [$end_master getName]"
  }
  if {$report ne ""} {
    close $channel
  }
}

# The SI pins and ports that a net reaches, through repeaters
proc scan_stitch::reached {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend pins $iterm
      } elseif {[is_repeater [$iterm getInst]]} {
        set output [[lindex [signal_pins [$iterm getInst] output] 0] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $pins $ports]
}

# Each chain traced from its input port to its output port: every scan flop of the listed clocks
# lies on exactly one chain of its own clock, and no chain ends on a synchronizer's first stage.
proc scan_stitch::check {chains {in_port scan_in} {out_port scan_out}} {
  set block [ord::get_db_block]
  set problems {}
  set on_chain {}
  foreach {clock numbers} $chains {
    foreach chain $numbers {
      set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
      set flops {}
      while {1} {
        lassign [reached $net] pins ports
        if {[llength $pins] > 1} {
          lappend problems "chain $chain forks at [$net getName]"
        }
        if {![llength $pins]} {
          break
        }
        set next [[lindex $pins 0] getInst]
        if {[dict exists $on_chain [$next getName]]} {
          lappend problems "[$next getName] is on chains [dict get $on_chain [$next getName]] and $chain"
          break
        }
        dict set on_chain [$next getName] $chain
        if {[clock_port [$next findITerm CLK]] ne $clock} {
          lappend problems "chain $chain ($clock) holds [$next getName] of another clock"
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
      }
      if {![llength $flops]} {
        lappend problems "chain $chain reaches no flop"
        continue
      }
      if {[first_stage [lindex $flops end] $clock]} {
        lappend problems "chain $chain ends on the synchronizer first stage [[lindex $flops end] getName]"
      }
      if {"$out_port\[$chain\]" ni $ports} {
        lappend problems "chain $chain does not end at $out_port\[$chain\]"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
      lappend problems "[$inst getName] is on no chain"
    }
  }
  if {[llength $problems]} {
    error "scan: [llength $problems] problem(s): [join [lrange $problems 0 9] {; }]"
  }
  puts "scan: [dict size $on_chain] flops on [llength [concat {*}[dict values $chains]]] chains, every chain whole"
}
