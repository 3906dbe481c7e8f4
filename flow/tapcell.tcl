# ROWS AND TAPS
set tap $::env(TAP_CELL_NAME)
cut_rows -endcap_master $tap -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
place_endcaps -left_edge $tap -right_edge $tap
place_tapcells -master $tap -distance 25

# Rows in the pin channels and the spare strip of the macro row are narrower than the
# stock command serves, so each row piece without a tap gets one in its middle. With
# the end caps, which are taps too, no cell in them is farther than half a channel
# from one.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap]
set tap_width [$master getWidth]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach one [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    lassign $one left right
    if {$left >= [$box xMin] && $right <= [$box xMax]} { set found 1; break }
  }
  if {$found} continue
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin] - $tap_width) / 2 / $site) * $site}]
  set inst [odb::dbInst_create $block $master "TAP_CHANNEL_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "Channel taps added: $added"

# SPARES
source [file join [file dirname [info script]] spares.tcl]
