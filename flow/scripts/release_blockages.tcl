# -----------------------------------------------------------------------------
# release_blockages.tcl
# Partial blockages removed before legalization
# -----------------------------------------------------------------------------

# The global placer keeps the pin channels and hold bands sparse through their
# partial blockages, but the detailed placer takes every blockage as hard and
# fails on the cells that the global placer left inside. They are removed here,
# after global placement has used them.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 951 "Partial blockages released before legalization: $released"
