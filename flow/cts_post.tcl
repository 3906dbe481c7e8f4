# SRAM CLOCKS ON THE TREE
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

# Leaf nets of a clock's tree: reached from its root through buffers only, and
# loading register clock pins.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDFH* [$master getName]]} {
        incr registers
      }
    }
    if {$registers && [driver_of $net] ne ""} { lappend leaves $net }
  }
  return $leaves
}

# Each SRAM clock pin, at 25 fF, gets a buffer of its own beside it. That buffer is a
# sibling of the nearest leaf buffer of the macro's own clock, on the same parent net,
# so the macro sees about the latency of the registers on that leaf.
set attached 0
foreach {name root_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [tree_leaves [$block findNet $root_name]] {
    set driver_box [[[driver_of $net] getInst] getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no clock tree leaf found for $name" }
  set leaf_buffer [[driver_of $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$attached"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$attached"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr attached
}
puts "SRAM clock pins on the tree: $attached"

# CONSTRAINTS AGAIN
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
detailed_placement
estimate_parasitics -placement
report_clock_skew

# REPAIR
repair_clock_nets
repair_timing_helper
detailed_placement

# SCAN ENABLE HOLD
# No mode of the constraints times scan_en, and a scan-enable pin near the port can see
# its tree arrive before its own late clock. A hold check is the same in the functional
# and shift modes (the same edge, uncertainty and derates), so its hold is repaired here
# under the shift mode's budget for it. Setup from scan_en is not judged against the
# 1 GHz clock: at 100 MHz it has about 4 ns in hand, and flow/scan_en_timing.tcl checks
# both after this stage. The scan paths into SI, which the lifted case opens, have their
# hold repaired with it.
source [file join [file dirname [info script]] scan_en_shift.tcl]
set_false_path -setup -from $scan_en_port
repair_timing_helper -hold
detailed_placement
unset_path_exceptions -from $scan_en_port
unset_path_exceptions -through $scan_en_port
unset_input_delay -clock clk $scan_en_port
unset_input_delay -clock cfg_clk $scan_en_port
set_case_analysis 0 $scan_en_port
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
