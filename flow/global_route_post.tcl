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
set block [ord::get_db_block]
set category_name "Global route"
set report $::env(REPORTS_DIR)/congestion_post_cleanup.rpt
file delete -force $report
set edges -1
for {set session 1} {$session <= 10 && $edges != 0} {incr session} {
  set category [$block findMarkerCategory $category_name]
  if {$category ne "NULL" && $category ne ""} { odb::dbMarkerCategory_destroy $category }
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $report
  set category [$block findMarkerCategory $category_name]
  set edges [expr {$category eq "NULL" || $category eq "" ? 0 : [$category getMarkerCount]}]
  puts "global route clean-up: session $session leaves $edges gcell edge(s) over capacity"
}
if {$edges != 0} {
  error "global route clean-up: $edges gcell edge(s) still over capacity after ten sessions, see $report"
}
global_route -start_incremental
global_route -end_incremental -verbose -congestion_report_file $report
