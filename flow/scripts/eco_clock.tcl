# Clock balance on the routed top, by threshold voltage swaps of the clock buffers alone
# Run through the ORFS make environment of the top with FLOW_VARIANT=eco and CORNERS=slow, ahead
# of the swap session (eco_hold.tcl): eco_in.odb in, eco_clock.odb out. A swap keeps the cell's
# footprint and pins, so every wire stays as it is.
#
# The clock report judges skew flat at SS with the SDC's derates: the latest late arrival at any
# sink less the earliest early one. Two parts of it are set only once the clock is routed.
# - The four link clk pins. Global route had top-16's within 0.6 ps; after detailed routing the
#   west branch of the H-tree reached them 6 ps later than the east (clk_link_h_west_1 in 31 ps
#   of slew against 24, on the same 70 um of M6), and u_link1 held the block's latest sinks. The
#   late pins' own buffers move to faster flavours, and the early pins' to slower ones, until
#   the four agree.
# - The top's earliest groups. Registers whose early arrival lies more than IQR_ECO_CLOCK_WINDOW
#   before the top's latest late arrival get their group's first padding buffer in RVT, which at
#   SS is about 6 ps slower than LVT (top-16: g_carbuf[7]'s FIFO entry gates, 344.7 ps early).
#   A swap that makes the top's latest late arrival later is taken back: one group can hold both
#   early registers and the latest ones (top-24: clk_column_2_registers held early registers and
#   the core reset synchronizer, whose clock pins see 121 ps of slew; three RVT buffers moved
#   that synchronizer from under 432 to 455.9 ps and the estimated block skew from 97.8 to
#   111.5 ps).
# - The carrier output stages. car_ready's budget counts from the block's mean register, and its
#   paths into the output registers missed setup at SS (top-16: -13.5 ps after the swaps). While
#   an output stage has an endpoint below zero at SS, its padding chain takes one more RVT
#   buffer, as long as the block's estimated skew stays within IQR_ECO_CLOCK_SKEW. The links'
#   sinks count in that estimate as their clk pin's late arrival plus IQR_ECO_LINK_LATE, the
#   link's latest sink after its pin.
# Setup and hold at both corners are repaired afterwards by the swap session.

fconfigure stdout -buffering line
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_in.odb
if {[llength $::env(CORNERS)] != 1} {
  error "eco clock: load the slow corner alone, not '$::env(CORNERS)'"
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/eco_in.spef
set ::clock_tree_built 1
read_sdc $::env(IQR_ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set window $::env(IQR_ECO_CLOCK_WINDOW)
set skew_goal $::env(IQR_ECO_CLOCK_SKEW)
set link_late $::env(IQR_ECO_LINK_LATE)

# Flavours one step faster or slower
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

proc swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# The clock buffers above an instance's clock input, nearest first, up to the port
proc clock_path {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    set inst [$driver getInst]
    lappend cells $inst
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      error "eco clock: clock cell [$inst getName] has neither A nor CLK"
    }
  }
}

# Arrivals of an STA pin
proc late {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early {pin} {
  return [get_property $pin arrival_min_rise]
}

# Link clk pins and the buffers that only they hang on: the H-tree's leaf, the delay chain and
# the side's two stages, below the trunk
set links {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iqr_link"} {
    set iterm [$inst findITerm clk]
    set path {}
    foreach cell [clock_path $iterm] {
      if {[string match clk_trunk* [$cell getName]]} {
        break
      }
      lappend path $cell
    }
    dict set links [$inst getName] [list [get_pins [$inst getName]/clk] $path]
  }
}
if {[dict size $links] != 4} {
  error "eco clock: [dict size $links] link instances, expected 4"
}

proc link_arrivals {} {
  set times {}
  dict for {name entry} $::links {
    dict set times $name [late [lindex $entry 0]]
  }
  return $times
}

proc spread {times} {
  set values [dict values $times]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc show_links {label} {
  set times [link_arrivals]
  puts "eco clock: $label, link clk pins [join [lmap {name time} $times {format "%s %.1f" $name $time}] {, }] ps late, spread [format %.1f [spread $times]] ps"
}

show_links before

# Each round tries every one-step swap of a link path's buffers and keeps the one that narrows
# the spread most without making the latest pin later, until no swap gains 0.3 ps.
set link_swaps 0
for {set round 1} {$round <= 16} {incr round} {
  set times [link_arrivals]
  set now_spread [spread $times]
  set now_latest [tcl::mathfunc::max {*}[dict values $times]]
  if {$now_spread < 1.0} {
    break
  }
  set best ""
  set best_spread [expr {$now_spread - 0.3}]
  set tried {}
  dict for {name entry} $::links {
    foreach cell [lindex $entry 1] {
      if {[dict exists $tried [$cell getName]]} {
        continue
      }
      dict set tried [$cell getName] 1
      set master [[$cell getMaster] getName]
      foreach order [list $faster $slower] {
        set other [flavour $master $order]
        if {$other eq ""} {
          continue
        }
        swap $cell $other
        set trial [link_arrivals]
        swap $cell $master
        set trial_spread [spread $trial]
        set trial_latest [tcl::mathfunc::max {*}[dict values $trial]]
        if {$trial_spread < $best_spread && $trial_latest <= $now_latest + 0.1} {
          set best [list $cell $other]
          set best_spread $trial_spread
        }
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best cell other
  puts [format "eco clock: round %d, %s %s -> %s, spread %.1f -> %.1f ps" $round [$cell getName] \
    [[$cell getMaster] getName] $other $now_spread $best_spread]
  swap $cell $other
  incr link_swaps
}
show_links after

# The top's own sinks: register clock pins and SRAM clock pins on clk
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell ne "iqr_link" && ![string match ICG* $cell]} {
    lappend sinks [list $pin [sta::sta_to_db_pin $pin]]
  }
}

proc top_extremes {} {
  set latest -1e9
  set earliest 1e9
  foreach sink $::sinks {
    set pin [lindex $sink 0]
    set latest [expr {max($latest, [late $pin])}]
    set earliest [expr {min($earliest, [early $pin])}]
  }
  return [list $latest $earliest]
}

lassign [top_extremes] latest earliest
set link_latest [tcl::mathfunc::max {*}[dict values [link_arrivals]]]
puts [format "eco clock: top sinks %.1f ps latest late, %.1f ps earliest early, %.1f ps apart; window %.1f ps" \
  $latest $earliest [expr {$latest - $earliest}] $window]

# The groups' padding chains are named clk_pad_GROUP_0 onwards. A chain's first buffer that is
# not yet RVT goes to RVT, once a round, for every chain above a register that is early.
set pad_swaps 0
set held {}
for {set round 1} {$round <= 3} {incr round} {
  lassign [top_extremes] latest earliest
  set floor [expr {$latest - $window}]
  set chains {}
  foreach sink $sinks {
    lassign $sink pin iterm
    if {[early $pin] >= $floor} {
      continue
    }
    foreach cell [clock_path $iterm] {
      if {[regexp {^(clk_pad_.*)_[0-9]+$} [$cell getName] -> chain]} {
        dict set chains $chain 1
        break
      }
    }
  }
  set changed 0
  set kept 0
  foreach chain [dict keys $chains] {
    if {[dict exists $held $chain]} {
      continue
    }
    for {set index 0} {[set cell [$block findInst ${chain}_$index]] ne "NULL"} {incr index} {
      set master [[$cell getMaster] getName]
      if {[string match *_L $master]} {
        set before [lindex [top_extremes] 0]
        swap $cell [regsub {_L$} $master _R]
        set after [lindex [top_extremes] 0]
        if {$after > $before + 0.1} {
          swap $cell $master
          dict set held $chain 1
          incr kept
          puts [format "eco clock: %s kept LVT, the top's latest late arrival would move %.1f -> %.1f ps" \
            [$cell getName] $before $after]
        } else {
          incr changed
        }
        break
      }
    }
  }
  incr pad_swaps $changed
  lassign [top_extremes] latest earliest
  puts [format "eco clock: padding round %d, %d chains below %.1f ps, %d buffers to RVT, %d kept; top sinks %.1f to %.1f ps" \
    $round [dict size $chains] $floor $changed $kept $earliest $latest]
  if {!$changed} {
    break
  }
}

# Output stages with setup misses, one RVT buffer more a round, within the skew estimate
proc block_skew {} {
  lassign [top_extremes] latest earliest
  set links_latest [expr {[tcl::mathfunc::max {*}[dict values [link_arrivals]]] + $::link_late}]
  return [expr {max($latest, $links_latest) - $earliest}]
}

# The D pins of each output stage's registers, found once from the sinks' clock paths
set stage_pins {}
foreach sink $sinks {
  lassign $sink pin iterm
  foreach cell [clock_path $iterm] {
    if {[regexp {^clk_column_[0-9]+_outputs$} [$cell getName]]} {
      set data [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/D]
      if {[llength $data]} {
        dict lappend stage_pins [$cell getName] $data
      }
      break
    }
  }
}
dict for {group pins} $stage_pins {
  puts "eco clock: $group clocks [llength $pins] registers with a D pin"
}

proc stage_setup {group} {
  set worst 1e9
  foreach pin [dict get $::stage_pins $group] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
puts [format "eco clock: estimated block skew %.1f ps (goal %.1f)" [block_skew] $skew_goal]
set stage_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  foreach column {0 1 2 3} {
    set group clk_column_${column}_outputs
    if {![dict exists $stage_pins $group]} {
      error "eco clock: no registers found under $group"
    }
    set worst [stage_setup $group]
    if {$worst >= 0} {
      continue
    }
    set chain clk_pad_${group}
    for {set index 0} {[set cell [$block findInst ${chain}_$index]] ne "NULL"} {incr index} {
      set master [[$cell getMaster] getName]
      if {[string match *_L $master]} {
        swap $cell [regsub {_L$} $master _R]
        set skew [block_skew]
        set after [stage_setup $group]
        if {$skew > $skew_goal || $after <= $worst} {
          swap $cell $master
          puts [format "eco clock: %s kept LVT, skew would be %.1f ps, setup %.2f -> %.2f ps" \
            [$cell getName] $skew $worst $after]
        } else {
          puts [format "eco clock: %s to RVT, setup %.2f -> %.2f ps, skew %.1f ps" [$cell getName] \
            $worst $after $skew]
          incr changed
        }
        break
      }
    }
  }
  incr stage_swaps $changed
  if {!$changed} {
    break
  }
}
puts [format "eco clock: estimated block skew %.1f ps after the output stages" [block_skew]]

puts "eco clock: $link_swaps swaps on the link pins' paths, $pad_swaps padding buffers to RVT,\
  $stage_swaps on the output stages"
orfs_write_db $::env(RESULTS_DIR)/eco_clock.odb
