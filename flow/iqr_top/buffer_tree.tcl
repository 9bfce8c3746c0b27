# Buffer trees by location, for scan_en and for the clock gates
#
#   buffer_tree PREFIX ITEMS SIZES MASTERS
#
# ITEMS are load pins as {x y iterm} in DBU. They are clustered into groups of at most the first
# of SIZES, a buffer of the first of MASTERS stands at the centre of each group and drives it,
# and the buffers are clustered again with the next size and master (the last ones repeat) until
# one is left. Buffers are named PREFIX_LEVEL_INDEX and the nets they drive PREFIX_LEVEL_INDEX_net
# (a net named like an instance reads back from SPEF as that instance's pins). The result is the
# root's input as an item, still unconnected.

namespace eval buffer_tree {}

# Groups of at most COUNT items, by halving along the wider side
proc buffer_tree::cluster {items count} {
  if {[llength $items] <= $count} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  # Cut on a multiple of COUNT, so that only one group per branch is short
  set groups [expr {([llength $sorted] + $count - 1) / $count}]
  set half [expr {($groups + 1) / 2 * $count}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $count] \
    [cluster [lrange $sorted $half end] $count]]
}

# A buffer at the centre of ITEMS driving their pins, and its input as an item
proc buffer_tree::drive {master name items} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set x 0
  set y 0
  foreach item $items {
    lassign $item item_x item_y pin
    set x [expr {$x + $item_x}]
    set y [expr {$y + $item_y}]
    $pin disconnect
    $pin connect $net
  }
  set x [expr {round($x / double([llength $items]))}]
  set y [expr {round($y / double([llength $items]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y $input]
}

proc buffer_tree {prefix items sizes masters} {
  set level 0
  while {1} {
    set size [lindex $sizes [expr {min($level, [llength $sizes] - 1)}]]
    set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set inputs {}
    foreach group [buffer_tree::cluster $items $size] {
      lappend inputs [buffer_tree::drive $master "${prefix}_${level}_[llength $inputs]" $group]
    }
    puts "$prefix: level $level, [llength $inputs] $master over [llength $items] loads"
    set items $inputs
    incr level
    if {[llength $items] == 1} {
      return [lindex $items 0]
    }
  }
}

# A pin as an item, at the centre of its shapes
proc buffer_tree::item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {round($x)}] [expr {round($y)}] $iterm]
}
