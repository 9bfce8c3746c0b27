# Global placement hook
# The detailed placer takes a partial (max density) blockage for a full one, so the half-density
# pin strips, which only steer global placement, are removed here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# The scan enable goes back to repair_design (see pre_global_place.tcl).
unset_dont_touch [get_nets scan_en]
