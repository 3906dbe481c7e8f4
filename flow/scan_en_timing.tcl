# SCAN-ENABLE TIMING
# No mode of the constraints times scan_en, so this session reads the clock tree's
# database (or the routed one with its extracted parasitics, SCAN_EN_SPEF) under the
# shift constraints, gives scan_en its shift budget
# (flow/scan_en_shift.tcl) and reports the setup and hold slack of every path from it,
# by capturing clock and corner, and the tree's insertion delay to the scan flops and
# clock gates. A negative slack ends the stage.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SCAN_EN_FROM).odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] scan_en_shift.tcl]
if {[info exists ::env(SCAN_EN_SPEF)]} {
  read_spef $::env(SCAN_EN_SPEF)
} else {
  estimate_parasitics -placement
}

# SLACK
set lines {}
set missed 0
foreach corner $::env(CORNERS) {
  foreach clock {clk cfg_clk} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $delay \
        -corner $corner -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} { error "scan_en: no $check path to $clock at $corner" }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {$slack < 0} { incr missed }
      lappend lines [format "%-5s %-7s %-6s slack %9.1f ps at %s" $corner $clock $check $slack \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# INSERTION DELAY
# From the port to every scan-enable pin behind the port buffer and the tree (SE of a
# scan flop or of a clock gate): the earliest arrival at any of them less the port's,
# and the latest likewise, over both corners.
proc arrival {pin delay} {
  lassign [lmap edge {rise fall} { get_property $pin arrival_${delay}_$edge }] rise fall
  return [expr {$delay eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set port_load [lindex [$port_net getITerms] 0]
set port_pin [get_pins [[$port_load getInst] getName]/[[$port_load getMTerm] getName]]
set ends {}
set queue [list $port_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      lappend ends [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set early ""
set late ""
foreach pin $ends {
  set insertion_early [expr {[arrival $pin min] - [arrival $port_pin min]}]
  set insertion_late [expr {[arrival $pin max] - [arrival $port_pin max]}]
  if {$early eq "" || $insertion_early < $early} { set early $insertion_early }
  if {$late eq "" || $insertion_late > $late} { set late $insertion_late }
}
lappend lines [format "insertion delay %.1f to %.1f ps over %d scan-enable pins" $early $late [llength $ends]]

set report [open $::env(SCAN_EN_TIMING_REPORT) w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
if {$missed} { error "scan_en: $missed of the shift mode's checks missed" }
