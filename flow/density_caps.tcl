# The density caps of flow/macros.tcl shape global placement only. The
# detailed placer takes a partial blockage as a hard one and refuses the taps
# under it, so they go once global placement is done.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "density caps: $removed removed after global placement"
