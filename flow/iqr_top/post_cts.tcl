# Clock tree hook, after the tree (SKIP_CTS_REPAIR_TIMING = 1)
# The builder has made the column register trees and the trees below the clock gates on the
# skeleton of pre_cts.tcl. Here the SRAMs join the register tree, every group of registers (a
# column's ungated registers, or a gate's) is padded to the latest group, and a delay chain puts
# the top's registers the link's own insertion (IQR_LINK_INSERTION) after the link pins. Then the
# port budgets follow the tree and timing is repaired. The procedures come from clock_tree.tcl,
# which pre_cts.tcl has sourced in the same session.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMs onto the register tree
# Each SRAM clock pin gets a copy of the nearest leaf buffer of its column's register tree, fed
# from the same net, so that it is clocked at the depth of the registers beside it.
set leaves {}
foreach column {0 1 2 3} {
  set nets [list [[[$block findInst "clk_column_${column}_registers"] findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match "BUF*" [[$inst getMaster] getName]]} {
        # The builder's dummy loads drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$inst findITerm QN] ne "NULL"} {
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal] && [lsearch -exact $leaves [$pin getInst]] < 0} {
            lappend leaves [$pin getInst]
          }
        }
      }
    }
  }
}
foreach pin $::iqr_sram_clock_pins {
  lassign [clock_tree::box_centre [$pin getBBox]] x y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set sram [[$pin getInst] getName]
  set source [[$nearest findITerm A] getNet]
  $pin connect [clock_tree::buffer "clk_sram_[regsub -all {\W+} $sram _]" \
    [[$nearest getMaster] getName] $x $y $source]
  puts "clock tree: $sram beside [$nearest getName], fed from [$source getName]"
}

# Far sinks
# The builder clusters sinks by location, but a leaf net can keep a register far from the rest:
# top-24's core reset synchronizer sat 95 um from its leaf buffer, and its clock pins read 99.9 ps
# of slew at TT in sign-off (limit 60), the only two pins over; the next farthest sinks, 50 to
# 74 um out, stayed within it. Registers more than IQR_CLOCK_FAR um (Manhattan) from the buffer
# that drives their clock get a repeater halfway, which drives them alone. The repeater hangs on
# the buffer's input net, beside it: fed from its output, top-25's two synchronizer registers
# came one buffer later than every other sink of the top and set the block's skew.
set far_limit [expr {$::env(IQR_CLOCK_FAR) * $dbu}]
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {($driver_x + $sum_x / double([llength $far])) / 2}]
  set y [expr {($driver_y + $sum_y / double([llength $far])) / 2}]
  set name clk_far_$repeaters
  incr repeaters
  foreach iterm $far {
    $iterm disconnect
  }
  set output [clock_tree::buffer $name $clock_tree::tree_master $x $y [[$driver findITerm A] getNet]]
  foreach iterm $far {
    $iterm connect $output
  }
  puts [format "clock tree: %s at (%.1f, %.1f) um drives %d registers of %s: %s" $name \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $far] [$net getName] \
    [join [lmap iterm $far {[$iterm getInst] getName}] {, }]]
}
puts "clock tree: $repeaters repeaters for registers more than $::env(IQR_CLOCK_FAR) um from their clock buffer"

# ring_clk
# The links' ring_clk pins get an H-tree of their own straight from the port, 4 um south of the
# clk trees, which clocks them no later than the top's ring registers, so that every ring
# crossing between the levels holds.
lassign [clock_tree::box_centre [[$block findBTerm ring_clk] getBBox]] ring_port_x ring_port_y
set h_root [$block findInst clk_trunk_[expr {$::env(IQR_CLOCK_TRUNK_STAGES) - 1}]]
lassign [$h_root getLocation] ring_root ring_y
set ring_y [expr {$ring_y - 4 * $dbu}]
set net [clock_tree::buffer ring_clk_trunk_0 $clock_tree::tree_master $ring_port_x \
  [expr {$ring_port_y - 2 * $dbu}] [[$block findBTerm ring_clk] getNet]]
set net [clock_tree::buffer ring_clk_trunk_1 $clock_tree::tree_master $ring_root $ring_y $net]
set ring_pins [lsort -command {apply {{a b} {
  expr {[lindex [clock_tree::box_centre [$a getBBox]] 0] - [lindex [clock_tree::box_centre [$b getBBox]] 0]}
}}} $::iqr_link_ring_pins]
set ring_xs [lmap pin $ring_pins {lindex [clock_tree::box_centre [$pin getBBox]] 0}]
foreach pin $ring_pins leaf [clock_tree::h_tree ring_clk_h $net $ring_root $ring_y $ring_xs] {
  $pin connect [[[lindex $leaf 0] findITerm Y] getNet]
}

# Group padding
# Every group gets one delay buffer first, so that the net it hangs on keeps the same loads from
# then on. Then, in three rounds on a legal placement, each group is brought to the latest
# group's mean. Each group's step per buffer is measured once its count has changed (25 ps until
# then). A count goes up where the group is three quarters of a step or more before its goal,
# and down where it is more than a quarter step after it. The carrier output registers aim
# IQR_OUTPUT_OFFSET later: car_ready reaches their enable late in the cycle.
set groups [dict keys [clock_tree::group_means]]
set padding {}
foreach group $groups {
  dict set padding $group 1
  clock_tree::pad_group $group 1
}
detailed_placement
set steps {}
set last {}
for {set round 1} {$round <= 3} {incr round} {
  set means [clock_tree::group_means]
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts [format "clock tree: padding round %d, groups %.1f to %.1f ps, target %.1f ps" $round \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]
  dict for {group mean} $means {
    set goal [expr {[string match "clk_column_*_outputs" $group] ? $target + $::env(IQR_OUTPUT_OFFSET) : $target}]
    set count [dict get $padding $group]
    if {[dict exists $last $group]} {
      lassign [dict get $last $group] last_count last_mean
      dict set steps $group [expr {min(40.0, max(10.0, ($mean - $last_mean) / ($count - $last_count)))}]
      dict unset last $group
    }
    set step [expr {[dict exists $steps $group] ? [dict get $steps $group] : 25.0}]
    # A group ends at most a quarter step after its goal, and the fine balance below, in steps
    # of about 11 ps, lifts it the rest of the way. Rounded to the nearest count, top-15's
    # column 1 output stage kept a fifth buffer 12 ps after its goal, which no later step could
    # take back, and set the block's latest sinks (clock report: skew 101.8 ps).
    set change [expr {int(floor(($goal - $mean) / $step + 0.25))}]
    if {$change == 0} {
      continue
    }
    dict set last $group [list $count $mean]
    dict set padding $group [expr {max(1, $count + $change)}]
    clock_tree::pad_group $group [dict get $padding $group]
  }
  detailed_placement
}
set means [clock_tree::group_means]
puts [format "clock tree: %d padding buffers, groups %.1f to %.1f ps" \
  [tcl::mathop::+ {*}[dict values $padding]] \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# Fine balance
# The padding above moves whole groups in steps of about 25 ps, and the carrier buffer SRAMs hang
# beside the nearest leaf, up to 27 ps after the registers (top-12). Late SRAM buffers move up a
# level, and the early subtrees and leaves are padded in steps of about 12 ps, the output stages
# aiming IQR_OUTPUT_OFFSET later.
source $::env(IQR_SCRIPTS)/clock_tree.tcl
raise_macro_clocks clk_sram_*
pad_clock_tree 3 clk_column_*_outputs $::env(IQR_OUTPUT_OFFSET)
detailed_placement

# Chain length
# Equal chains ahead of the top's H-tree grow until the registers' mean latency reaches the link
# pins' mean plus the link's insertion. If the registers are late already, the link pins get
# equal chains instead.
proc tree_error {} {
  set latency [clock_latency::measure]
  set links [lindex [dict get $latency links slow] 1]
  set registers [lindex [dict get $latency registers slow] 1]
  return [expr {$links + $::env(IQR_LINK_INSERTION) - $registers}]
}

proc top_chain {count} {
  foreach side {west east} {
    set first [[ord::get_db_block] findInst "clk_top_h_${side}_0"]
    lassign [$first getLocation] x y
    clock_tree::delay_chain "clk_top_delay_$side" $count $::iqr_root_net [list [$first findITerm A]] \
      $x [expr {$y + [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
}

proc link_chains {count} {
  dict for {link leaf} $::iqr_link_leaves {
    lassign $leaf input source x y
    clock_tree::delay_chain "clk_link_delay_$link" $count $source [list $input] $x $y
  }
}

set error [tree_error]
puts [format "clock tree: registers %.1f ps from their target with no delay chain" $error]
set count 0
set previous $error
while {$count < 20} {
  incr count
  if {$error > 0} {
    top_chain $count
  } else {
    link_chains $count
  }
  set next [tree_error]
  puts [format "clock tree: %d delay buffers, registers %.1f ps from their target" $count $next]
  if {($error > 0) != ($next > 0) || $next == 0} {
    if {abs($next) > abs($previous)} {
      incr count -1
    }
    break
  }
  set previous $next
}
if {$error > 0} {
  top_chain $count
  puts "clock tree: $count delay buffers ahead of the top's registers"
} else {
  link_chains $count
  puts "clock tree: $count delay buffers ahead of each link pin"
}
detailed_placement

# Trim
# A chain buffer is about 25 ps, so the registers can still be half of that from their target.
# The top's H-tree and column drivers go one level at a time to the next faster or slower
# threshold voltage flavour while that brings them nearer.
set block [ord::get_db_block]
set levels {}
foreach pattern {clk_top_h_*_0 clk_top_h_*_1 clk_top_h_[0-9] clk_column_*} {
  set level {}
  foreach buffer $clock_tree::buffers {
    if {[string match $pattern [$buffer getName]]} {
      lappend level $buffer
    }
  }
  lappend levels $level
}
set error [tree_error]
foreach level $levels {
  if {abs($error) < 2.0} {
    break
  }
  set swaps {}
  foreach buffer $level {
    set master [[$buffer getMaster] getName]
    set flavour [expr {$error > 0 ? [regsub {_L$} $master _R] : [regsub {_L$} $master _SL]}]
    if {$flavour ne $master} {
      dict set swaps $buffer [list $master $flavour]
      $buffer swapMaster [[ord::get_db] findMaster $flavour]
    }
  }
  set next [tree_error]
  if {abs($next) >= abs($error)} {
    dict for {buffer masters} $swaps {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $masters 0]]
    }
    break
  }
  puts [format "clock tree: %d buffers of the top's tree to %s, registers %.1f ps from their target" \
    [dict size $swaps] [expr {$error > 0 ? "RVT" : "SLVT"}] $next]
  set error $next
}

# Block mean
# The SDC's PHY and DFE offsets count from the planned mean sink of IQR_BLOCK_MEAN at SS. Delay
# buffers ahead of the H-trees' root bring the registers' mean there; the tree stage reads about
# IQR_ESTIMATE_BIAS ps more than global routing does (top-13: 430.5 against 411.9).
proc block_error {} {
  set latency [clock_latency::measure]
  set registers [lindex [dict get $latency registers slow] 1]
  return [expr {$::env(IQR_BLOCK_MEAN) + $::env(IQR_ESTIMATE_BIAS) - $registers}]
}

proc trunk_chain {count} {
  set root [[ord::get_db_block] findInst clk_trunk_[expr {$::env(IQR_CLOCK_TRUNK_STAGES) - 1}]]
  set source [[[ord::get_db_block] findInst clk_trunk_[expr {$::env(IQR_CLOCK_TRUNK_STAGES) - 2}]] findITerm Y]
  lassign [$root getLocation] x y
  clock_tree::delay_chain clk_trunk_delay $count [$source getNet] [list [$root findITerm A]] \
    $x [expr {$y + 2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set error [block_error]
set count 0
while {$error > 0 && $count < 6} {
  trunk_chain [expr {$count + 1}]
  set next [block_error]
  if {abs($next) > abs($error)} {
    trunk_chain $count
    break
  }
  incr count
  set error $next
}

# Then the trunk's buffers go to RVT, the root's first, while that brings the mean nearer.
set error [block_error]
for {set stage [expr {$::env(IQR_CLOCK_TRUNK_STAGES) - 1}]} {$stage >= 0 && $error >= 2.0} {incr stage -1} {
  set buffer [$block findInst clk_trunk_$stage]
  set master [[$buffer getMaster] getName]
  $buffer swapMaster [[ord::get_db] findMaster [regsub {_L$} $master _R]]
  set next [block_error]
  if {abs($next) >= abs($error)} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    break
  }
  set error $next
}
puts [format "clock tree: %d delay buffers on the trunk, mean register %.1f ps from its target" \
  $count $error]
detailed_placement

# Double spacing on the trunks and the top's H-tree. Double width on M4 and M5 left 55 Rect Only
# markers that the router could not clear, and on M6 and M7, where these nets now run, it broke
# the deck's M6.W.3 and M7.W.3 (no width an even multiple of the minimum; top-14, 48 markers).
# The H-tree rows to the link clock pins keep the default rule: along link-13's north edge,
# 0.08 um higher than link-10's, the global router could not fit them double spaced (top-19).
create_ndr -name iqr_clock_trunk -spacing *2
assign_ndr -ndr iqr_clock_trunk -net clk
foreach buffer $clock_tree::buffers {
  set name [[[$buffer findITerm Y] getNet] getName]
  if {[regexp {^(clk_(trunk|top_h)|ring_clk_trunk)} $name]} {
    assign_ndr -ndr iqr_clock_trunk -net $name
  }
}

# The hand-placed buffers stay put from here on.
foreach buffer $clock_tree::buffers {
  $buffer setPlacementStatus FIRM
}
clock_latency::report $::env(REPORTS_DIR)/4_clock_latency.rpt
puts "clock tree: [llength $clock_tree::buffers] hand-placed buffers, latencies in 4_clock_latency.rpt"

# Port budgets after the tree, then repair
# Hold repair takes about 4,800 buffers here, mostly on the carrier outputs (the DFE's hold
# offset), the scan shift paths, the lane pins and the SRAM inputs. That is above the resizer's
# default of 20% of the instances.
# The hold buffers' cells: the kit's hold buffers HB1xp67 to HB4xp67 in RVT give 330 to 450 ps
# of FF delay per um2, against 230 for BUFx2 in RVT, and the carrier outputs each need about
# 85 ps. The platform bars every *xp* cell, so these are freed here, for repair only.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

set ::clock_tree_built 1
read_sdc $::env(IQR_SDC)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40

# Hold repair uses one cell throughout, HB4xp67, where most scan shift paths need a fraction of
# its 46 ps. Each hold buffer goes down to the smallest of HB3xp67 to HB1xp67 that keeps its
# paths' hold slack at the margin, at both corners. A smaller one is also faster for setup.
set hold_sizes {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set index [lsearch -exact $hold_sizes [[$inst getMaster] getName]]
  if {$index < 0} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  set kept [$inst getMaster]
  foreach smaller [lrange $hold_sizes [expr {$index + 1}] end] {
    $inst swapMaster [[ord::get_db] findMaster $smaller]
    if {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
      $inst swapMaster $kept
      break
    }
    set kept [$inst getMaster]
  }
  if {[$kept getName] ne [lindex $hold_sizes $index]} {
    incr resized
  }
}
puts "hold buffers: $resized made smaller"
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "placement: $violations violations after timing repair"
}
