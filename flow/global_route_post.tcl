# OVERFLOW LEFT BY THE REPAIRS
# The step's first global route ends without overflow on both revisions (run 16). The
# incremental updates after timing repair and power recovery then reroute what the
# repairs touched, the last of them in up to three rounds, and left one to five gcell
# edges one track over their adjusted capacity. Each further incremental session
# without edits reroutes the nets around what is left, in up to three more rounds: on
# run 16's B three of them took the step from 3 edges to 2, 1 and none, where one
# whole new route of the repaired netlist stayed at 3. So the step ends with such
# sessions until a session leaves no edge over capacity, ten at most. The router keeps
# its markers in the database, from earlier routes too, so each session's count is
# read from the markers of that session alone. An edge still over capacity after ten
# sessions stops the flow, with the report (congestion_post_cleanup.rpt) of the last.
# A last session, once nothing is left to reroute, prints the router's congestion table
# by layer.
#
# Rerouting alone cannot clear an edge whose own gcells hold more pins than its tracks
# serve. In run 25 one such edge stood in rows packed full with the rewrite lanes'
# multiplexers and adders on each revision, and every session left it. From the second
# session on, the cells within two gcells of each edge that the session before left are
# therefore legalized again with two sites of padding on each side, which spreads their
# pins over the neighbouring gcells, and the padding is taken off again.
set block [ord::get_db_block]
set category_name "Global route"
set report $::env(REPORTS_DIR)/congestion_post_cleanup.rpt
file delete -force $report

# Cells are looked up by bins of 2 um, so that a route with many edges left stays quick.
proc cells_near_edges {block boxes} {
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    dict lappend bins "[expr {[$bbox xMin] / $bin}] [expr {[$bbox yMin] / $bin}]" $inst
  }
  set names {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set x0 [expr {$x0 - 2 * $width}]
    set x1 [expr {$x1 + 2 * $width}]
    set y0 [expr {$y0 - $height}]
    set y1 [expr {$y1 + $height}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx $by"]} continue
        foreach inst [dict get $bins "$bx $by"] {
          set bbox [$inst getBBox]
          if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
            lappend names [$inst getName]
          }
        }
      }
    }
  }
  return [lsort -unique $names]
}

set edges -1
set boxes {}
for {set session 1} {$session <= 10 && $edges != 0} {incr session} {
  set category [$block findMarkerCategory $category_name]
  if {$category ne "NULL" && $category ne ""} { odb::dbMarkerCategory_destroy $category }
  global_route -start_incremental
  if {[llength $boxes] > 0} {
    set cells [get_cells [cells_near_edges $block $boxes]]
    puts "global route clean-up: session $session pads [llength $cells] cells near [llength $boxes] edge(s)"
    set_placement_padding -instances $cells -left 2 -right 2
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
  }
  global_route -end_incremental -congestion_report_file $report
  set category [$block findMarkerCategory $category_name]
  set boxes {}
  if {$category ne "NULL" && $category ne ""} {
    foreach marker [$category getAllMarkers] {
      set bbox [$marker getBBox]
      lappend boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  set edges [llength $boxes]
  puts "global route clean-up: session $session leaves $edges gcell edge(s) over capacity"
}
if {$edges != 0} {
  error "global route clean-up: $edges gcell edge(s) still over capacity after ten sessions, see $report"
}
global_route -start_incremental
global_route -end_incremental -verbose -congestion_report_file $report
