# GUIDES RELEASED
# The placement guides of flow/macros.tcl (the table's channels, the band under the
# tall macros) lead global placement only. The
# detailed placer reads any blockage as hard and refuses the taps under it, so the
# guides' blockages are removed before the first detailed placement. Later legalisation
# moves cells by a few sites at most.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
if {$released == 0} {
  error "guides released: no blockage with a density limit was found"
}
puts "guides released: $released blockage(s) removed before detailed placement"
