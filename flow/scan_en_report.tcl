# SCAN-ENABLE TREE
# Worst slew on every pin of the scan_en tree, judged with the case analysis of
# scan_en lifted, written to SCAN_EN_REPORT. A pin over the limit ends the stage.
# SCAN_EN_SLEW_LIMIT, in ps, replaces the library's limit for the check of the check.
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
set pins {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
set limit [sta::max_slew_check_limit]
if {[info exists ::env(SCAN_EN_SLEW_LIMIT)]} { set limit $::env(SCAN_EN_SLEW_LIMIT) }
set worst ""
set worst_slew 0
set over 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst $pin
  }
  if {$slew > $limit} { incr over }
}
set summary "scan_en tree: [llength $pins] pins, worst slew [format %.1f $worst_slew] ps at [get_full_name $worst], limit [format %.1f $limit] ps, $over over the limit"
set report [open $::env(SCAN_EN_REPORT) w]
puts $report $summary
close $report
puts $summary
set_case_analysis 0 [get_ports scan_en]
if {$over} { error "scan_en tree: $over pins over the slew limit" }
