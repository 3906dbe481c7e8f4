# METAL-ONLY ECO ROUND
# One late change on a routed database (ECO_BASE) in its own session: the change's
# script (ECO_SCRIPT) edits connections of placed cells only, lists every net on which
# it connected or disconnected a pin in ECO_TOUCHED and destroys their wiring. The
# edited database is written as ECO_EDIT_ODB. Then every other routed net is held as
# special wiring, shape for shape, so that the router can neither move nor reroute it
# (its detailed router moves sound neighbours to make way otherwise, clock trunks too),
# and the touched nets alone are routed. ECO_ROUTED_DEF gets the result, of which only
# the touched nets' entries are taken (scripts/eco_splice.py).
read_db $::env(ECO_BASE)
set ::block [ord::get_db_block]
set block $::block

# CELLS BEFORE
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend places [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $places]
}
set before [cell_places $block]

# THE CHANGE
source $::env(ECO_SCRIPT)
if {[cell_places $block] ne $before} { error "eco: the change added, removed, moved or resized a cell" }
set touched {}
set f [open $::env(ECO_TOUCHED)]
foreach line [split [string trim [read $f]] \n] { lappend touched [lindex $line 0] }
close $f
if {[llength $touched] == 0} { error "eco: $::env(ECO_TOUCHED) lists no net" }
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: touched net $name is not in the design" }
  if {[$net getWire] ne "NULL"} { error "eco: touched net $name still has wiring" }
}
write_db $::env(ECO_EDIT_ODB)

# HOLD EVERY OTHER NET
# Each wire and via of a routed signal net becomes a special-wiring shape of that net.
set held 0
set shapes 0
set touched_set [dict create]
foreach name $touched { dict set touched_set $name 1 }
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_set [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring ($shapes shapes); [llength $touched] nets to route"

# ROUTE THE TOUCHED NETS
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT) -no_timing -verbose 1
set unrouted {}
foreach name $touched {
  if {[[$block findNet $name] getWire] eq "NULL" && [llength [[$block findNet $name] getITerms]] > 1} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "eco: not routed: $unrouted" }
write_def $::env(ECO_ROUTED_DEF)
