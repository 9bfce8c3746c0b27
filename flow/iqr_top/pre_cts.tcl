# Clock tree hook, before the tree: the clk skeleton by hand
# The tree builder would put the links, the SRAMs and the clock gates on a macro tree and
# balance it coarsely against the registers, so clk gets a skeleton first. A trunk runs south
# from the port to the H root between the link row and the SRAMs. From there an H-tree reaches
# the four link clk pins and, in parallel, a second H-tree reaches one column node above each
# link. Each column node drives, through one buffer each, the column's registers, for which the
# builder makes the tree, and the column's clock gates. The SRAMs, the padding, the delay chains
# and the links' ring_clk tree follow in post_cts.tcl, so the links' ring_clk pins leave their
# net here too.

source $::env(IQR_TOP_SCRIPTS)/clock_tree.tcl

# Clock wires on M5 (19 ohm/um) rather than the platform's 51 ohm/um, so that the builder does
# not over-buffer
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]

# Every load leaves the port net.
set ::iqr_link_clock_pins {}
set ::iqr_sram_clock_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "iqr_link"} {
    lappend ::iqr_link_clock_pins $iterm
  } elseif {[$master getType] eq "BLOCK"} {
    lappend ::iqr_sram_clock_pins $iterm
  } elseif {[string match "ICG*" [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
set ::iqr_link_ring_pins {}
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "iqr_link"} {
    lappend ::iqr_link_ring_pins $iterm
    $iterm disconnect
  }
}
if {[llength $::iqr_link_clock_pins] != 4 || [llength $::iqr_sram_clock_pins] != 8} {
  error "clock tree: expected 4 link and 8 SRAM clock pins on clk, found\
    [llength $::iqr_link_clock_pins] and [llength $::iqr_sram_clock_pins]"
}

# Geometry
# The H root lies in the free strip between the link row and the SRAMs, on the axis of the four
# link clk pins. Column boundaries lie halfway between link pins.
set link_top 0
set sram_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "iqr_link"} {
    set link_top [expr {max($link_top, [[$inst getBBox] yMax])}]
  } elseif {[string match "fakeram*" [$master getName]]} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
  }
}
set root_y [expr {($link_top + $sram_bottom) / 2}]
set ::iqr_link_clock_pins [lsort -command {apply {{a b} {
  expr {[lindex [clock_tree::box_centre [$a getBBox]] 0] - [lindex [clock_tree::box_centre [$b getBBox]] 0]}
}}} $::iqr_link_clock_pins]
set pin_x [lmap pin $::iqr_link_clock_pins {lindex [clock_tree::box_centre [$pin getBBox]] 0}]
set root_x [expr {[tcl::mathop::+ {*}$pin_x] / 4.0}]
lassign [clock_tree::box_centre [[$block findBTerm clk] getBBox]] port_x port_y

# Trunk
set stages $::env(IQR_CLOCK_TRUNK_STAGES)
set net $port_net
set first_y [expr {$port_y - 2 * $dbu}]
for {set stage 0} {$stage < $stages} {incr stage} {
  set y [expr {$first_y - $stage * ($first_y - $root_y) / ($stages - 1)}]
  set master [expr {$stage == $stages - 1 ? $clock_tree::trunk_master : $clock_tree::tree_master}]
  set net [clock_tree::buffer "clk_trunk_$stage" $master $root_x $y $net]
}
set ::iqr_root_net $net

# Two H-trees from the root, one to the link pins and one, 4 um further north, to the column
# nodes of the top's registers
set top_y [expr {$root_y + 4 * $dbu}]
set ::iqr_link_leaves {}
foreach pin $::iqr_link_clock_pins leaf [clock_tree::h_tree clk_link_h $::iqr_root_net $root_x $root_y $pin_x] {
  lassign $leaf buffer branch_net
  $pin connect [[$buffer findITerm Y] getNet]
  lassign [$buffer getLocation] x y
  dict set ::iqr_link_leaves [[$pin getInst] getName] \
    [list [$buffer findITerm A] $branch_net $x [expr {$y - 2 * $dbu}]]
}
set column_nets [lmap leaf [clock_tree::h_tree clk_top_h $::iqr_root_net $root_x $top_y $pin_x] {
  [[lindex $leaf 0] findITerm Y] getNet
}]

# Columns: each register and clock gate belongs to the column whose node is nearest in x.
set bounds [lmap a [lrange $pin_x 0 2] b [lrange $pin_x 1 3] {expr {($a + $b) / 2}}]
proc column_of {x bounds} {
  set column 0
  foreach bound $bounds {
    if {$x >= $bound} {
      incr column
    }
  }
  return $column
}
set column_registers {}
set column_gates {}
foreach pin $register_pins {
  dict lappend column_registers [column_of [lindex [[$pin getInst] getLocation] 0] $bounds] $pin
}
foreach pin $gate_pins {
  dict lappend column_gates [column_of [lindex [[$pin getInst] getLocation] 0] $bounds] $pin
}

# The carrier output registers of each column get a tree of their own, so that they can be
# clocked later than the rest: car_ready reaches their enable late in the cycle, and the DFE's
# hold asks for delay after them.
set register_nets {}
foreach column {0 1 2 3} node $column_nets x $pin_x {
  set net [clock_tree::buffer "clk_column_${column}_registers" $clock_tree::tree_master $x \
    [expr {$top_y + $dbu}] $node]
  set outputs [clock_tree::buffer "clk_column_${column}_outputs" $clock_tree::tree_master $x \
    [expr {$top_y + 3 * $dbu}] $node]
  foreach pin [dict get $column_registers $column] {
    if {[regexp {u_carbuf/car_(data|valid)} [[$pin getInst] getName]]} {
      $pin connect $outputs
    } else {
      $pin connect $net
    }
  }
  lappend register_nets $net
  if {[llength [$outputs getITerms]] > 1} {
    lappend register_nets $outputs
  }
  set gates [dict get $column_gates $column]
  set net [clock_tree::buffer "clk_column_${column}_gates" $clock_tree::tree_master $x \
    [expr {$top_y + 2 * $dbu}] $node]
  foreach pin $gates {
    $pin connect $net
  }
  puts "clock tree: column $column, [llength [dict get $column_registers $column]] registers,\
    [llength $gates] clock gates"
}

# ring_clk registers
# The builder grew the ring registers' tree from the port, and repair then split two leaf nets
# with wire buffers across the die (113.7 ps of clock slew at TT in top-12). The ring node's
# registers sit together, but the ring output registers stand by the ring ports on the east
# edge and the ring reset synchronizer between. The sinks are split by location (k-means, k
# growing until every sink is within 60 um of its group's centre), each group gets one buffer
# at its centre, and the builder makes the tree below each.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_sinks {}
foreach iterm [$ring_net getITerms] {
  lappend ring_sinks [list $iterm {*}[[$iterm getInst] getLocation]]
}
set groups [clock_tree::sink_groups $ring_sinks [expr {60 * $dbu}]]
set centres [lmap group $groups {clock_tree::centre $group}]
set ring_nets {}
foreach group $groups centre $centres {
  set index [llength $ring_nets]
  foreach sink $group {
    [lindex $sink 0] disconnect
  }
  set net [clock_tree::buffer ring_clk_registers_$index $clock_tree::tree_master {*}$centre $ring_net]
  foreach sink $group {
    [lindex $sink 0] connect $net
  }
  lappend ring_nets $net
  puts [format "clock tree: %d ring_clk sinks below ring_clk_registers_%d at (%.1f, %.1f)" \
    [llength $group] $index {*}[lmap value $centre {expr {$value / double($dbu)}}]]
}

# The builder makes the trees of the column registers, below each clock gate and of the ring
# registers.
set clock_nets [concat $register_nets $ring_nets \
  [lmap pin $gate_pins {[[$pin getInst] findITerm GCLK] getNet}]]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join [lmap net $clock_nets {$net getName}]]]]
