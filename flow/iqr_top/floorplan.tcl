# Top floorplan (FOOTPRINT_TCL): the link row, the carrier buffer SRAMs, their keep-outs and the pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set centre [expr {($die_x0 + $die_x1) / 2}]

# Links and carrier buffer SRAMs, found by master
set links {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "iqr_link"} {
    lappend links $inst
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp {carbuf\D*(\d+)} [$inst getName] -> carrier]} {
      error "floorplan: [$inst getName] belongs to no carrier buffer"
    }
    set srams($carrier) $inst
  }
}
set links [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $links]
if {[llength $links] != 4 || [array size srams] != 8} {
  error "floorplan: expected 4 links and 8 carrier buffer SRAMs, found [llength $links] and [array size srams]"
}

# Link row
# The links stand on the south edge above a strip of rows for the lane port buffers. Link x
# positions stay on the M5 track pitch so that every link pin lies on a top track.
set link_master [[lindex $links 0] getMaster]
set link_width [expr {[$link_master getWidth] / double($dbu)}]
set link_height [expr {[$link_master getHeight] / double($dbu)}]
set channel $::env(IQR_LINK_CHANNEL)
set link_y [expr {$core_y0 + $::env(IQR_LINK_SOUTH)}]
if {$core_x0 + 4 * $link_width + 3 * $channel > $core_x1 + 0.0005} {
  error "floorplan: four links of $link_width um and channels of $channel um do not fit the core"
}
set link_x {}
foreach link $links {
  set x [expr {$core_x0 + [llength $link_x] * ($link_width + $channel)}]
  place_macro -macro_name [$link getName] -location [list $x $link_y] -orientation R0
  lappend link_x $x
}

# Carrier buffer SRAMs
# One mirrored pair above each link, carriers 2l (west) and 2l+1 (east), on the north edge with
# the pins facing each other across the pair channel.
set sram_width 16.72
set sram_height 42.0
set pair_channel $::env(IQR_PAIR_CHANNEL)
# place_macro snaps the M4 pins to their tracks, so stay one track pitch inside the core.
set sram_y [expr {$core_y1 - $sram_height - 0.048}]
foreach x $link_x index {0 1 2 3} {
  set middle [expr {$x + $link_width / 2}]
  set west [expr {2 * $index}]
  set east [expr {2 * $index + 1}]
  place_macro -macro_name [$srams($west) getName] -orientation MY \
    -location [list [expr {$middle - $pair_channel / 2 - $sram_width}] $sram_y]
  place_macro -macro_name [$srams($east) getName] -orientation R0 \
    -location [list [expr {$middle + $pair_channel / 2}] $sram_y]
}

# SRAM keep-outs
# No cell within the halo of an SRAM, and half density in a strip along its pin edge, so that the
# hold buffers on its inputs find room next to the pins.
set halo [expr {round($::env(IQR_MACRO_HALO) * $dbu)}]
set strip [expr {round($::env(IQR_PIN_STRIP) * $dbu)}]
foreach carrier [lsort -integer [array names srams]] {
  set box [$srams($carrier) getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbBlockage_create $block [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
  if {[$srams($carrier) getOrient] eq "MY"} {
    set pins_x0 [expr {$x1 + $halo}]
    set pins_x1 [expr {$pins_x0 + $strip}]
  } else {
    set pins_x1 [expr {$x0 - $halo}]
    set pins_x0 [expr {$pins_x1 - $strip}]
  }
  set soft [odb::dbBlockage_create $block $pins_x0 $y0 $pins_x1 $y1]
  $soft setMaxDensity 50
}

# Pins
# Vertical M5 pins on both edges, on the M5 track grid
set pin_layer M5
set track_offset 0.012
set track_pitch 0.048
set pin_size {0.024 0.384}

proc on_track {x} {
  upvar 1 track_offset offset track_pitch pitch
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

proc put_pin {name x edge} {
  upvar 1 pin_layer layer pin_size size die_y0 y0 die_y1 y1 track_offset track_offset track_pitch track_pitch
  set y [expr {$edge eq "north" ? $y1 : $y0}]
  place_pin -pin_name $name -layer $layer -location [list [on_track $x] $y] -pin_size $size -force_to_die_boundary
}

# Spread the named pins evenly over [x0, x1] on one edge, first name at x0.
proc spread_pins {names edge x0 x1} {
  upvar 1 pin_layer pin_layer pin_size pin_size die_y0 die_y0 die_y1 die_y1 track_offset track_offset track_pitch track_pitch
  set count [llength $names]
  set step [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    put_pin $name [expr {$x0 + $index * $step}] $edge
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

# The x centre of a link pin
proc link_pin_x {link pin} {
  upvar 1 dbu dbu
  set iterm [$link findITerm $pin]
  if {$iterm eq "NULL"} {
    error "floorplan: [$link getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# South edge: each lane port right under the link pin that it feeds
foreach link $links index {0 1 2 3} {
  for {set bit 0} {$bit < 64} {incr bit} {
    put_pin "lane_data\[[expr {64 * $index + $bit}]\]" [link_pin_x $link "lane_data\[$bit\]"] south
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    put_pin "lane_valid\[[expr {4 * $index + $lane}]\]" [link_pin_x $link "lane_valid\[$lane\]"] south
  }
}

# North edge: each carrier stream above its SRAM
foreach carrier [lsort -integer [array names srams]] {
  set box [$srams($carrier) getBBox]
  set x0 [expr {[$box xMin] / double($dbu) + 0.5}]
  set x1 [expr {[$box xMax] / double($dbu) - 0.5}]
  set names [bus car_data [expr {64 * $carrier + 63}] [expr {64 * $carrier}]]
  lappend names "car_valid\[$carrier\]" "car_ready\[$carrier\]"
  spread_pins $names north $x0 $x1
}

# North edge: each link's scan chains above the link's own scan pins
foreach link $links index {0 1 2 3} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set top_chain [expr {4 * $index + $chain}]
    put_pin "scan_in\[$top_chain\]" [link_pin_x $link "scan_in\[$chain\]"] north
    put_pin "scan_out\[$top_chain\]" [link_pin_x $link "scan_out\[$chain\]"] north
  }
}

# North edge: the ring input at the west end and its output at the east end
spread_pins [concat [bus ring_in_data 7 0] ring_in_valid] north [expr {$die_x0 + 2.0}] [expr {$die_x0 + 6.0}]
spread_pins [concat [bus ring_out_data 7 0] ring_out_valid] north [expr {$die_x1 - 6.0}] [expr {$die_x1 - 2.0}]

# North edge, centre: clk, with the resets, scan enable and the top's own chains either side
put_pin clk $centre north
spread_pins [list rst_n ring_rst_n scan_en {*}[bus scan_in 19 16]] north [expr {$centre - 6.0}] [expr {$centre - 1.0}]
spread_pins [list ring_clk {*}[bus scan_out 19 16]] north [expr {$centre + 1.0}] [expr {$centre + 4.0}]
