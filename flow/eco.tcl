# ECO ROUND
# One round of changes on a routed database (ECO_FROM, 6_final unless set), which stays
# as it was but for what the edits and the repairs touch, written as ECO_TO (7_eco).
# ECO_EDITS names a Tcl file of edits (cells added, resized or rewired), ECO_DESIGN=1
# repairs slew and load with ECO_SLEW_MARGIN percent in hand, ECO_REPAIR=1 repairs the
# timing ends that fail, and ECO_SPEF_DIR may hold the sign-off parasitics
# (CORNER.spef) to judge them by.
source $::env(SCRIPTS_DIR)/load.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
load_design $from.odb $from.sdc
set block [ord::get_db_block]

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${to}_start.spef
  read_spef $::env(RESULTS_DIR)/${to}_start.spef
}
report_worst_slack -max
report_worst_slack -min

# SNAPSHOT
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $places
}
remove_fillers
set before [cell_places $block]
global_route -start_incremental

# EDITS AND REPAIR
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}
# Design repair lifts the case analysis of scan_en, so that it sees the scan-enable tree.
if {[info exists ::env(ECO_DESIGN)] && $::env(ECO_DESIGN)} {
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)} {
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# Cells that stand as they stood are locked while the new and resized ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# WIRES OF WHAT CHANGED
# Each net on a cell that is new, resized or moved loses its wires, and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/${to}_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$to.spef
read_spef $::env(RESULTS_DIR)/$to.spef
report_worst_slack -max
report_worst_slack -min

report_check_types -max_slew -max_capacitance -violators
if {[info exists ::env(SCAN_EN_REPORT)]} { source [file join [file dirname [info script]] scan_en_report.tcl] }
write_db $::env(RESULTS_DIR)/$to.odb
write_def $::env(RESULTS_DIR)/$to.def
write_verilog $::env(RESULTS_DIR)/$to.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/$to.sdc
