# SPARE COUNT
# Every spare cell that the floorplan placed must still stand in the database, under its
# name, on its site. A stage that loses or moves one stops the flow.
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set expected [odb::dbIntProperty_find $block spare_cells]
if {$expected eq "NULL" || $expected eq ""} { error "spare count: $::env(SPARE_ODB) records no spare cells" }
set expected [$expected getValue]
set found 0
set moved {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr found
  if {[$inst getPlacementStatus] ne "LOCKED"} { lappend moved [$inst getName] }
}
puts "spare count: $found of $expected spare cells in [file tail $::env(SPARE_ODB)]"
if {$found != $expected || [llength $moved]} {
  error "spare count: $found of $expected spare cells in $::env(SPARE_ODB), [llength $moved] no longer locked [lrange $moved 0 9]"
}
