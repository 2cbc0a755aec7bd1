# The density limits steer global placement only. The legalizer takes any
# blockage as hard, so each becomes a soft one that repair and legalization can
# fill.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}
