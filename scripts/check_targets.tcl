# Targets of the specification that signoff does not measure, on both levels' final databases

# The specification's limits
set hold_area_limit 10.0
set slvt_limit 28.0
set utilization_target 54.0
set utilization_tolerance 1.0
set aspect_tolerance 0.1
set channel_limit 12.0
set link_count 4

proc fail {message} {
  puts "check-targets: FAIL $message"
  exit 1
}

source [file join [file dirname [info script]] load_flat.tcl]
set constraints [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "$root/constraints"}]
if {![info exists ::env(CHECK_OUT)]} {
  fail "CHECK_OUT is not set"
}
set out $::env(CHECK_OUT)
file mkdir $out

if {[info exists ::env(CHECK_SLEW_CORNER)]} {
  # Slew session (sta): every pin of the clock network of the flat design at one corner and mode
  set corner $::env(CHECK_SLEW_CORNER)
  set mode $::env(CHECK_SLEW_MODE)
  set limit $::env(CHECK_SLEW_LIMIT)
  load_flat $corner $mode $out/libraries $constraints
  check_annotation $out/annotation_${mode}_$corner.rpt

  # The clock network, from each clock port over every edge that stays on a clock pin
  set frontier {}
  foreach clock [all_clocks] {
    lappend frontier {*}[get_property $clock sources]
  }
  if {![llength $frontier]} {
    fail "no clock source"
  }
  set visited {}
  set worst 0.0
  set worst_pin ""
  set over {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier pin]
    set name [get_full_name $pin]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      lappend over [list $slew $name]
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set next [[$edges next] to_pin]
        if {[sta::is_clock $next]} {
          lappend frontier $next
        }
      }
      $edges finish
    }
  }
  set listing [open $out/clock_slew_${mode}_$corner.rpt w]
  foreach entry [lsort -real -decreasing -index 0 $over] {
    puts $listing [format "%8.1f %s" {*}$entry]
  }
  close $listing
  set summary [open $out/clock_slew_${mode}_$corner.txt w]
  puts $summary [list [dict size $visited] $worst [llength $over] $worst_pin]
  close $summary
  exit 0
}

# Figures of a database: cell count and area, hold buffers, SLVT cells, macros
proc level_figures {odb} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $odb} message]} {
    fail "$odb: $message"
  }
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 area 0.0 hold_cells 0 hold_area 0.0 slvt 0 placed_area 0.0]
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
      continue
    }
    dict set figures placed_area [expr {[dict get $figures placed_area] + $area}]
    if {$type eq "BLOCK"} {
      lappend blocks [list [$inst getName] [$master getName] [$inst getBBox]]
      continue
    }
    if {$type eq "CORE_WELLTAP"} {
      continue
    }
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + $area}]
    # Hold repair names its buffers hold<N>.
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
    if {[string match "*_SL" [$master getName]]} {
      dict incr figures slvt
    }
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  dict set figures blocks $blocks
  dict set figures die [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  dict set figures core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict set figures dbu $dbu
  return $figures
}

set rows {}
set misses {}
proc row {target level figure limit result} {
  global rows misses
  lappend rows [list $target $level $figure $limit $result]
  if {$result ne "ok"} {
    lappend misses "$target ($level)"
  }
}

set link [level_figures [input_file CHECK_LINK_ODB]]
set top [level_figures [input_file CHECK_TOP_ODB]]

# Hold buffers and SLVT, per level and over the block (four links and the top)
foreach key {cells area hold_cells hold_area slvt} {
  dict set all $key [expr {$link_count * [dict get $link $key] + [dict get $top $key]}]
}
foreach {level figures} [list link $link top $top all $all] {
  set share [expr {100.0 * [dict get $figures hold_area] / [dict get $figures area]}]
  row "hold buffer area" $level [format "%.2f%% (%d cells)" $share [dict get $figures hold_cells]] \
    "< $hold_area_limit%" [expr {$share < $hold_area_limit ? "ok" : "MISS"}]
  set share [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]
  row "SLVT cells" $level [format "%.2f%% of %d" $share [dict get $figures cells]] \
    "<= $slvt_limit%" [expr {$share <= $slvt_limit ? "ok" : "MISS"}]
}

# Link outline: utilization of the core by cells, taps and macros, and a near-square die
# The target sizes the core for the placed link, before the tree and hold repair; the routed
# figure is reported beside it.
set placed [level_figures [input_file CHECK_LINK_PLACED_ODB]]
set utilization [expr {100.0 * [dict get $placed placed_area] / [dict get $placed core_area]}]
set routed [expr {100.0 * [dict get $link placed_area] / [dict get $link core_area]}]
row "utilization, placed" link [format "%.2f%% (routed %.2f%%)" $utilization $routed] \
  "$utilization_target +-$utilization_tolerance%" \
  [expr {abs($utilization - $utilization_target) <= $utilization_tolerance ? "ok" : "MISS"}]
lassign [dict get $link die] width height
set aspect [expr {$width / $height}]
row "aspect" link [format "%.3f (%.2f x %.2f um)" $aspect $width $height] "1 +-$aspect_tolerance" \
  [expr {abs($aspect - 1.0) <= $aspect_tolerance ? "ok" : "MISS"}]

# Channels between neighbouring links in the top's row
set placed_links {}
foreach entry [dict get $top blocks] {
  lassign $entry name master box
  if {$master eq "iqr_link"} {
    lappend placed_links [list [$box xMin] [$box xMax] $name [$box yMin]]
  }
}
if {[llength $placed_links] != $link_count} {
  fail "the top holds [llength $placed_links] links, expected $link_count"
}
if {[llength [lsort -unique [lmap entry $placed_links {lindex $entry 3}]]] != 1} {
  fail "the links do not stand in one row"
}
set placed_links [lsort -integer -index 0 $placed_links]
for {set index 1} {$index < $link_count} {incr index} {
  set west [lindex $placed_links [expr {$index - 1}]]
  set east [lindex $placed_links $index]
  set channel [expr {([lindex $east 0] - [lindex $west 1]) / double([dict get $top dbu])}]
  row "channel" "[lindex $west 2]-[lindex $east 2]" [format "%.2f um" $channel] "0 to $channel_limit um" \
    [expr {$channel >= 0 && $channel <= $channel_limit ? "ok" : "MISS"}]
}

# Clock path slew, where an SDC limits it on the clocks or on the whole design. A limit of
# another form or with a computed value fails, to avoid passing a limit that was not read.
set slew_limits {}
foreach mode {func shift} {
  foreach level {link top} {
    foreach file [list $constraints/iqr_${level}_$mode.sdc $constraints/iqr_$level.sdc] {
      if {![file readable $file]} {
        fail "no constraints file $file"
      }
      set channel [open $file]
      foreach line [split [read $channel] "\n"] {
        if {![regexp {^\s*set_max_transition\s} $line] || [string match "*-data_path*" $line]} {
          continue
        }
        if {![string match "*-clock_path*" $line] && ![string match {*\[current_design\]*} $line]} {
          fail "$file: slew limit not understood: $line"
        }
        if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*?(\d+(?:\.\d+)?)\s} "$line " -> value]} {
          fail "$file: clock slew limit not understood: $line"
        }
        if {![dict exists $slew_limits $mode] || $value < [dict get $slew_limits $mode]} {
          dict set slew_limits $mode $value
        }
      }
      close $channel
    }
  }
}
if {![dict size $slew_limits]} {
  row "clock slew" flat "no limit in the SDC" "-" ok
}
dict for {mode limit} $slew_limits {
  foreach corner {SS FF} {
    set ::env(CHECK_SLEW_CORNER) $corner
    set ::env(CHECK_SLEW_MODE) $mode
    set ::env(CHECK_SLEW_LIMIT) $limit
    set log $out/clock_slew_${mode}_$corner.log
    set summary $out/clock_slew_${mode}_$corner.txt
    file delete $summary
    if {[catch {exec sta -no_init -no_splash -threads 4 -exit [info script] >$log 2>@1}] ||
        ![file exists $summary]} {
      fail "clock slew session $mode $corner, see $log"
    }
    set channel [open $summary]
    set figures [read $channel]
    close $channel
    if {[llength $figures] != 4 || ![string is integer -strict [lindex $figures 0]]} {
      fail "$summary not understood"
    }
    lassign $figures pins worst over worst_pin
    row "clock slew" "flat $mode $corner" [format "%.1f ps at %s, %d of %d pins over" $worst $worst_pin $over $pins] \
      "<= $limit ps" [expr {$over == 0 ? "ok" : "MISS"}]
  }
}

set report [open $out/targets.rpt w]
set header [format "%-17s %-18s %-60s %-14s %s" target level figure limit result]
puts $report $header
puts $header
foreach entry $rows {
  set text [format "%-17s %-18s %-60s %-14s %s" {*}$entry]
  puts $report $text
  puts $text
}
close $report
if {[llength $misses]} {
  fail "missed: [join $misses {, }]"
}
puts "check-targets: PASS"
