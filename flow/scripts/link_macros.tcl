# Link macro placement (MACRO_PLACEMENT_TCL)
# The staging banks stand in the north-west and north-east corners as two mirrored pairs with
# their pins facing the read port logic between the pairs. The slot map sits at the west edge
# of the middle band, pins facing east.

source $::env(IQR_SCRIPTS)/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Banks in name order, and the slot map, found by master
set banks {}
set slot_maps {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks [list [$inst getName] $inst] }
    fakeram7_128x64 { lappend slot_maps $inst }
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 4 || [llength $slot_maps] != 1} {
  error "expected 4 staging banks and 1 slot map, found [llength $banks] and [llength $slot_maps]"
}

# The outer bank of a pair keeps a channel on its pin side for pin access and hold buffers.
set bank_width 16.72
set bank_height 42.0
set pair_channel $::env(IQR_BANK_CHANNEL)
# place_macro snaps the M4 pins to their tracks, so stay one track pitch inside the core.
set bank_y [expr {$core_y1 - $bank_height - 0.048}]
set west_outer_x $core_x0
set west_inner_x [expr {$core_x0 + $bank_width + $pair_channel}]
set east_inner_x [expr {$core_x1 - 2 * $bank_width - $pair_channel}]
set east_outer_x [expr {$core_x1 - $bank_width}]

# Pins are on the macro's west edge at R0, so the west pair is mirrored (MY).
set bank_places [list \
  [list $west_outer_x MY] [list $west_inner_x MY] \
  [list $east_inner_x R0] [list $east_outer_x R0]]
foreach bank $banks place $bank_places {
  lassign $place x orient
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation $orient
}

# Slot map at the west edge, centred on the middle band below the banks
set slot_map [lindex $slot_maps 0]
set slot_map_height 21.6
set middle_y [expr {($core_y0 + $bank_y) / 2 + 6.0}]
place_macro -macro_name [$slot_map getName] -location [list $core_x0 [expr {$middle_y - $slot_map_height / 2}]] -orientation MY

# Keep-outs: no cell within the halo of any macro edge, and half density in a strip along the
# pin edge so that hold buffers find room near the pins later.
set halo [expr {round($::env(IQR_MACRO_HALO) * $dbu)}]
set strip [expr {round($::env(IQR_PIN_STRIP) * $dbu)}]
foreach macro [concat $banks $slot_maps] {
  set box [$macro getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbBlockage_create $block [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
  if {[$macro getOrient] eq "MY"} {
    set pins_x0 [expr {$x1 + $halo}]
    set pins_x1 [expr {$pins_x0 + $strip}]
  } else {
    set pins_x1 [expr {$x0 - $halo}]
    set pins_x0 [expr {$pins_x1 - $strip}]
  }
  set soft [odb::dbBlockage_create $block $pins_x0 $y0 $pins_x1 $y1]
  $soft setMaxDensity 50
}

check_macros_legal $block
