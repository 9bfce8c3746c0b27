# Picture of a placed database: cells and macros, without the power grid

read_db $::env(IQR_IMAGE_ODB)

# The grid's straps and its M9 pins would hide the cells, so this session's copy drops them.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  foreach wire [$supply getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

save_image -width 2400 -display_option {Misc/Instances/Pins false} $::env(IQR_IMAGE)
puts "image: $::env(IQR_IMAGE)"
