# Link pin placement (FOOTPRINT_TCL): lanes on the south edge, everything else on the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set centre [expr {($die_x0 + $die_x1) / 2}]

# Both edges take vertical M5 pins, on the M5 track grid.
set pin_layer M5
set track_offset 0.012
set track_pitch 0.048
set pin_size {0.024 0.384}

# Spread the named pins evenly over [x0, x1] on one edge, first name at x0.
proc spread_pins {names edge x0 x1} {
  upvar 1 pin_layer layer track_offset offset track_pitch pitch pin_size size die_y0 y0 die_y1 y1
  set count [llength $names]
  set step [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0}]
  set y [expr {$edge eq "north" ? $y1 : $y0}]
  set index 0
  foreach name $names {
    set x [expr {$x0 + $index * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name msb lsb} {
  set bits {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# South edge: lane n in the n-th quarter, under its deskew FIFO
set quarter [expr {($die_x1 - $die_x0) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set x0 [expr {$die_x0 + $lane * $quarter + 2.0}]
  set x1 [expr {$x0 + $quarter - 4.0}]
  set names [bus lane_data [expr {16 * $lane + 15}] [expr {16 * $lane}]]
  lappend names "lane_valid\[$lane\]"
  spread_pins $names south $x0 $x1
}

# North edge, west corner: ring input, then scan inputs and resets
spread_pins [concat [bus ring_in_data 7 0] ring_in_valid] north [expr {$die_x0 + 2.0}] [expr {$die_x0 + 6.0}]
spread_pins [concat [bus scan_in 3 0] scan_en rst_n ring_rst_n] north [expr {$die_x0 + 8.0}] [expr {$die_x0 + 11.0}]

# North edge, east corner: scan outputs, then the ring output
spread_pins [bus scan_out 3 0] north [expr {$die_x1 - 11.0}] [expr {$die_x1 - 9.0}]
spread_pins [concat [bus ring_out_data 7 0] ring_out_valid] north [expr {$die_x1 - 6.0}] [expr {$die_x1 - 2.0}]

# North edge, centre: the clocks, with the scheduler pins either side and a read port beyond each
place_pin -pin_name clk -layer $pin_layer -location [list $centre $die_y1] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name ring_clk -layer $pin_layer -location [list [expr {$centre + 1.0}] $die_y1] -pin_size $pin_size -force_to_die_boundary

set west_sched [concat [bus sched_grant_valid 1 0] [bus sched_grant_carrier 5 0] [bus sched_bank_busy 3 0]]
set east_sched [concat [bus sched_push 7 0] [bus rd_valid 1 0] [bus rd_carrier 5 0]]
spread_pins $west_sched north [expr {$centre - 8.0}] [expr {$centre - 1.0}]
spread_pins $east_sched north [expr {$centre + 2.0}] [expr {$centre + 9.0}]

spread_pins [bus rd_data 63 0] north [expr {$centre - 40.0}] [expr {$centre - 9.0}]
spread_pins [bus rd_data 127 64] north [expr {$centre + 10.0}] [expr {$centre + 41.0}]
