# Blockage release
set block [ord::get_db_block]

# Remove partial blockages before legalization
# The detailed placer treats a partial blockage as a full one and empties it,
# so the blockages only steer global placement.
set released 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] < 100.0 && [$blockage getInstance] == "NULL" } {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "Placement: released $released partial blockages"
