# Clock tree procedures shared by the clock tree hooks (pre_cts.tcl, post_cts.tcl)

source $::env(IQR_TOP_SCRIPTS)/clock_latency.tcl
source $::env(IQR_TOP_SCRIPTS)/buffer_tree.tcl

namespace eval clock_tree {
  variable tree_master BUFx12f_ASAP7_75t_L
  variable trunk_master BUFx16f_ASAP7_75t_L
  variable delay_master BUFx4_ASAP7_75t_L
  # Every buffer placed by hand, and the pins whose net feeds each padded group
  variable buffers {}
  variable group_sources {}
}

proc clock_tree::box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer NAME at (x, y) in DBU, fed from INPUT, driving a new net NAME_net. A net named
# like an instance reads back from SPEF as that instance's pins.
proc clock_tree::buffer {name master x y input} {
  variable buffers
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  lappend buffers $buffer
  return $net
}

# COUNT delay buffers NAME_0... in a row from (x, y) between INPUT and the pins LOADS; any
# earlier chain of that name goes first.
proc clock_tree::delay_chain {name count input loads x y} {
  variable buffers
  variable delay_master
  set block [ord::get_db_block]
  foreach load $loads {
    $load disconnect
  }
  for {set index 0} {[set old [$block findInst "${name}_$index"]] ne "NULL"} {incr index} {
    set buffers [lsearch -all -inline -not -exact $buffers $old]
    set net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
  }
  set net $input
  set step [$block getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    set net [buffer "${name}_$index" $delay_master [expr {$x + $index * $step}] $y $net]
  }
  foreach load $loads {
    $load connect $net
  }
}

# The group of a register clock pin (STA): the clock gate or the column driver above it
proc clock_tree::group_of {pin} {
  variable group_cache
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[info exists group_cache($name)]} {
    return $group_cache($name)
  }
  set group ""
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver]} {
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[string match "ICG*" [get_property $cell ref_name]] || [string match "clk_column_*" $cell_name]} {
      set group $cell_name
    } else {
      set group [group_of [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  set group_cache($name) $group
  return $group
}

# Mean slow latency of each group's registers
proc clock_tree::group_means {} {
  variable group_cache
  clock_latency::measure
  array unset group_cache
  foreach pin [clock_latency::register_pins] {
    dict lappend times [group_of $pin] [clock_latency::arrival $pin slow]
  }
  return [dict map {group values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# COUNT delay buffers ahead of a group's driver (a clock gate or a column driver)
proc clock_tree::pad_group {group count} {
  variable group_sources
  set block [ord::get_db_block]
  set driver [$block findInst $group]
  if {$driver eq "NULL"} {
    set driver [$block findInst [string map {[ \\[ ] \\]} $group]]
  }
  set pin [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  if {![dict exists $group_sources $group]} {
    dict set group_sources $group [$pin getNet]
  }
  lassign [$driver getLocation] x y
  delay_chain "clk_pad_[regsub -all {\W+} $group _]" $count [dict get $group_sources $group] \
    [list $pin] $x [expr {$y + [$block getDbUnitsPerMicron]}]
}

# An H-tree from SOURCE at (x, y) to one leaf buffer over each of four points XS (sorted west to
# east) on the same row: two stages out to each side's branch point, then the leaf. Buffers are
# named PREFIX_west_0 and so on. The result lists {leaf branch_net} for each point.
proc clock_tree::h_tree {prefix source x y xs} {
  variable tree_master
  set leaves {}
  foreach side {west east} points [list [lrange $xs 0 1] [lrange $xs 2 3]] {
    set branch_x [expr {([lindex $points 0] + [lindex $points 1]) / 2.0}]
    set net [buffer "${prefix}_${side}_0" $tree_master [expr {($x + $branch_x) / 2}] $y $source]
    set branch_net [buffer "${prefix}_${side}_1" $tree_master $branch_x $y $net]
    foreach point $points {
      set index [llength $leaves]
      buffer "${prefix}_$index" $tree_master $point $y $branch_net
      lappend leaves [list [[ord::get_db_block] findInst "${prefix}_$index"] $branch_net]
    }
  }
  return $leaves
}

# Centre of a group of sinks {iterm x y}
proc clock_tree::centre {group} {
  return [list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]]
}

# SINKS {iterm x y} in groups by location: k-means from k = 1 up, seeded farthest first, until
# every sink lies within RADIUS (DBU, Manhattan) of its group's centre
proc clock_tree::sink_groups {sinks radius} {
  set seeds [list [lrange [lindex [lsort -integer -index 1 $sinks] 0] 1 2]]
  for {set count 1} {$count <= 6} {incr count} {
    # Each further seed is the sink farthest from the seeds so far.
    while {[llength $seeds] < $count} {
      set farthest {}
      set distance -1
      foreach sink $sinks {
        set nearest [tcl::mathfunc::min {*}[lmap seed $seeds {
          expr {abs([lindex $sink 1] - [lindex $seed 0]) + abs([lindex $sink 2] - [lindex $seed 1])}
        }]]
        if {$nearest > $distance} {
          set distance $nearest
          set farthest [lrange $sink 1 2]
        }
      }
      lappend seeds $farthest
    }
    set centres $seeds
    for {set round 0} {$round < 10} {incr round} {
      set groups [lrepeat [llength $centres] {}]
      foreach sink $sinks {
        set best 0
        set nearest inf
        foreach centre $centres index [lsearch -all $centres *] {
          set distance [expr {abs([lindex $sink 1] - [lindex $centre 0]) + abs([lindex $sink 2] - [lindex $centre 1])}]
          if {$distance < $nearest} {
            set nearest $distance
            set best $index
          }
        }
        lset groups $best [concat [lindex $groups $best] [list $sink]]
      }
      set groups [lsearch -all -inline -not -exact $groups {}]
      set centres [lmap group $groups {centre $group}]
    }
    set widest 0
    foreach group $groups centre $centres {
      foreach sink $group {
        set widest [expr {max($widest, abs([lindex $sink 1] - [lindex $centre 0]) + abs([lindex $sink 2] - [lindex $centre 1]))}]
      }
    }
    if {$widest <= $radius} {
      break
    }
  }
  return $groups
}
