# Holds the placed link database and the link flow's settings to the floorplan and scan targets.
# Run from the project root: IQR_ODB=<placed odb> openroad -no_init -exit scripts/check_floorplan.tcl
# Exits 1 on any miss, and on anything it cannot read.

set failures {}
proc miss {message} {
  lappend ::failures $message
  puts "MISS  $message"
}
proc pass {message} {
  puts "ok    $message"
}

if {[catch {
  set root [file normalize [file join [file dirname [info script]] ..]]
  if {![info exists ::env(IQR_ODB)] || ![file exists $::env(IQR_ODB)]} {
    error "IQR_ODB names no placed database"
  }
  read_db $::env(IQR_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Flow settings, from the link's config.mk
  set settings {}
  set config [open $root/flow/iqr_link/config.mk]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config

  # Outline and utilization: cells, taps and macros over the core, 54% +-1
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_x1 [$core xMax]
  set core_y0 [$core yMin]
  set core_y1 [$core yMax]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$aspect < 0.9 || $aspect > 1.1} {
    miss "outline [format %.1f [expr {[$die dx] / double($dbu)}]] x [format %.1f [expr {[$die dy] / double($dbu)}]] um is not near-square"
  } else {
    pass "outline [format %.2f [expr {[$die dx] / double($dbu)}]] x [format %.2f [expr {[$die dy] / double($dbu)}]] um"
  }
  set used 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      lappend macros $inst
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
  if {abs($utilization - 54.0) > 1.0} {
    miss "utilization [format %.2f $utilization]%, target 54 +-1"
  } else {
    pass "utilization [format %.2f $utilization]%"
  }

  # Macros: four banks as mirrored pairs in the north corners, pins facing the centre, and the
  # slot map beside the middle band, pins facing the centre too
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set banks {}
  set slot_maps {}
  foreach macro $macros {
    switch [[$macro getMaster] getName] {
      fakeram_256x64 { lappend banks $macro }
      fakeram7_128x64 { lappend slot_maps $macro }
      default { miss "unexpected macro [$macro getName]" }
    }
  }
  if {[llength $banks] != 4 || [llength $slot_maps] != 1} {
    miss "found [llength $banks] staging banks and [llength $slot_maps] slot maps, expected 4 and 1"
  }
  set west_banks 0
  set east_banks 0
  foreach macro [concat $banks $slot_maps] {
    set name [$macro getName]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    # The LEF pins are on the west edge at R0 and MX, and on the east edge at MY and R180.
    set pins_east [expr {$orient in {MY R180}}]
    set west_half [expr {([$box xMin] + [$box xMax]) / 2 < $centre}]
    if {$orient ni {R0 MY MX R180}} {
      miss "$name is rotated ($orient)"
    } elseif {$pins_east != $west_half} {
      miss "$name ($orient) has its pins facing away from the centre"
    } else {
      pass "$name $orient, pins face the centre"
    }
    if {[$box xMin] < $core_x0 || [$box xMax] > $core_x1 || [$box yMin] < $core_y0 || [$box yMax] > $core_y1} {
      miss "$name lies outside the core"
    }
    if {$macro in $banks} {
      if {$core_y1 - [$box yMax] > 2 * $dbu} {
        miss "$name is not on the north edge"
      }
      if {$west_half} {
        incr west_banks
      } else {
        incr east_banks
      }
    } else {
      set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$middle < $core_y0 + 0.25 * [$core dy] || $middle > $core_y0 + 0.75 * [$core dy]} {
        miss "$name is not beside the middle band"
      }
    }
  }
  if {$west_banks != 2 || $east_banks != 2} {
    miss "banks split $west_banks west and $east_banks east, expected two pairs"
  }

  # Keep-outs: no standard cell within the halo of a macro, and the 5 um strip along each pin
  # edge no more than 70% full, so that hold buffers fit there
  set halo [expr {round([dict get $settings IQR_MACRO_HALO] * $dbu)}]
  set strip [expr {round([dict get $settings IQR_PIN_STRIP] * $dbu)}]
  if {$halo < $dbu} {
    miss "macro halo setting [dict get $settings IQR_MACRO_HALO] um is under 1 um"
  }
  foreach macro $macros {
    set box [$macro getBBox]
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[$macro getOrient] in {MY R180}} {
      set pin_strip [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $strip}] [$box yMax]]
    } else {
      set pin_strip [list [expr {[$box xMin] - $halo - $strip}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]]
    }
    set intruders 0
    set strip_area 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      set cell [$inst getBBox]
      lassign $keep_out x0 y0 x1 y1
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        incr intruders
      }
      lassign $pin_strip x0 y0 x1 y1
      set overlap_x [expr {min([$cell xMax], $x1) - max([$cell xMin], $x0)}]
      set overlap_y [expr {min([$cell yMax], $y1) - max([$cell yMin], $y0)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set strip_area [expr {$strip_area + double($overlap_x) * $overlap_y}]
      }
    }
    lassign $pin_strip x0 y0 x1 y1
    set strip_fill [expr {100.0 * $strip_area / (double($x1 - $x0) * ($y1 - $y0))}]
    if {$intruders} {
      miss "[$macro getName]: $intruders cells inside the keep-out"
    } elseif {$strip_fill > 70.0} {
      miss "[$macro getName]: pin strip [format %.0f $strip_fill]% full, no room for hold buffers"
    } else {
      pass "[$macro getName]: keep-out clear, pin strip [format %.0f $strip_fill]% full"
    }
  }

  # Pins: lanes on the south edge, lane n in the n-th quarter, everything else on the north edge,
  # clk at the centre, ring input at the west corner and ring output at the east corner
  set quarter [expr {[$die dx] / 4.0}]
  set corner [expr {12 * $dbu}]
  set pin_misses 0
  set top_layer [dict get $settings MAX_ROUTING_LAYER]
  set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      miss "$name is not placed"
      incr pin_misses
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$y >= [$die yMax] - $dbu ? "north" : ($y <= [$die yMin] + $dbu ? "south" : "side")}]
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
      miss "$name is on [[$box getTechLayer] getName], above $top_layer"
      incr pin_misses
    }
    if {[regexp {^lane_(data|valid)\[(\d+)\]$} $name -> kind bit]} {
      set lane [expr {$kind eq "data" ? $bit / 16 : $bit}]
      set lane_x0 [expr {[$die xMin] + $lane * $quarter}]
      if {$side ne "south" || $x < $lane_x0 || $x > $lane_x0 + $quarter} {
        miss "$name is not on the south edge under lane $lane"
        incr pin_misses
      }
      continue
    }
    if {$side ne "north"} {
      miss "$name is on the $side edge, not the north"
      incr pin_misses
    }
    if {$name eq "clk" && abs($x - $centre) > 2 * $dbu} {
      miss "clk is [format %.1f [expr {abs($x - $centre) / double($dbu)}]] um from the centre"
      incr pin_misses
    }
    if {[string match ring_in_* $name] && $x > [$die xMin] + $corner} {
      miss "$name is not at the west corner"
      incr pin_misses
    }
    if {[string match ring_out_* $name] && $x < [$die xMax] - $corner} {
      miss "$name is not at the east corner"
      incr pin_misses
    }
  }
  if {!$pin_misses} {
    pass "pin sides, lane order, clk at the centre, ring at the corners"
  }

  # Routing layers: M1 to M6, with the supply pins on the M6 straps
  if {$top_layer ne "M6"} {
    miss "MAX_ROUTING_LAYER is $top_layer, not M6"
  } else {
    pass "routing up to M6"
  }
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set layers [lsort -unique $layers]
    if {$layers ne "M6"} {
      miss "$supply pins are on {$layers}, not on the M6 straps"
    } else {
      pass "$supply pins on the M6 straps"
    }
  }

  # Scan chains: scan_in[i] to scan_out[i] through SI and QN, one clock per chain (0 to 2 clk,
  # 3 ring_clk), every scan flop on exactly one chain, SE on scan_en, no chain ending on a
  # synchronizer's first stage, and no inversion from end to end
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
  proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
  }
  proc inverts {inst} {
    return [string match "INV*" [[$inst getMaster] getName]]
  }
  proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }
  proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    return $pins
  }
  # The input port behind a clock pin, through repeaters and clock gates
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
      } elseif {[llength [input_pins $inst]] == 1} {
        set net [[lindex [input_pins $inst] 0] getNet]
      } else {
        return ""
      }
    }
    return ""
  }
  # Scan-path loads of a net past repeaters (SI pins and scan_out ports), each with its inversions
  proc scan_loads {net inversions} {
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $inversions]
      } elseif {[is_repeater $inst]} {
        set next [[output_pin $inst] getNet]
        if {$next ne "NULL"} {
          lappend found {*}[scan_loads $next [expr {$inversions + [inverts $inst]}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list $bterm $inversions]
      }
    }
    return $found
  }
  proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
      return 0
    }
    set clock_pin [[$driver getInst] findITerm CLK]
    return [expr {$clock_pin ne "NULL" && [clock_port $clock_pin] ne $clock}]
  }

  set scan_enable [[$block findBTerm scan_en] getNet]
  set scan_flops {}
  set se_misses 0
  foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend scan_flops [$inst getName]
      set net [[$inst findITerm SE] getNet]
      while {$net ne "NULL" && $net ne $scan_enable} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match "*dbBTerm*" $driver] || ![is_repeater [$driver getInst]]} {
          break
        }
        set net [[lindex [input_pins [$driver getInst]] 0] getNet]
      }
      if {$net ne $scan_enable} {
        incr se_misses
      }
    }
  }
  if {$se_misses} {
    miss "$se_misses scan flops have SE off scan_en"
  }
  set on_chain {}
  foreach chain {0 1 2 3} {
    set clock [expr {$chain == 3 ? "ring_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [scan_loads $net 0]
    set length 0
    set clock_misses 0
    set last NULL
    set inversions 0
    set complete 0
    while {1} {
      if {[llength $loads] != 1} {
        miss "chain $chain forks or breaks after $length flops ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] load inversions
      if {[string match "*dbBTerm*" $load]} {
        if {[$load getName] ne "scan_out\[$chain\]"} {
          miss "chain $chain ends at [$load getName]"
        } else {
          set complete 1
        }
        break
      }
      set last [$load getInst]
      if {[clock_port [$last findITerm CLK]] ne $clock} {
        incr clock_misses
      }
      lappend on_chain [$last getName]
      incr length
      if {$length > [llength $scan_flops]} {
        miss "chain $chain loops"
        break
      }
      set loads [scan_loads [[$last findITerm QN] getNet] [expr {$inversions + 1}]]
    }
    if {!$length} {
      miss "chain $chain holds no flops"
      continue
    }
    if {!$complete} {
      continue
    }
    if {$clock_misses} {
      miss "chain $chain has $clock_misses flops not on $clock"
    }
    if {$inversions % 2} {
      miss "chain $chain inverts from scan_in to scan_out"
    }
    if {$last ne "NULL" && [first_stage $last $clock]} {
      miss "chain $chain ends on a synchronizer's first stage"
    }
    pass "chain $chain on $clock: $length flops"
  }
  set unchained [expr {[llength $scan_flops] - [llength [lsort -unique $on_chain]]}]
  if {$unchained || [llength $on_chain] != [llength [lsort -unique $on_chain]]} {
    miss "$unchained scan flops on no chain, [expr {[llength $on_chain] - [llength [lsort -unique $on_chain]]}] on two"
  } else {
    pass "all [llength $scan_flops] scan flops on one chain each"
  }
} result]} {
  puts "ERROR $result"
  exit 1
}

if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] misses"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
