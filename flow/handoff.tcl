# HAND-OFF VIEWS
# One session for each corner and mode, since with several corners loaded the fast
# view takes the slow corner's clock-to-output. HANDOFF_ODB, HANDOFF_DIR, HANDOFF_WORK,
# HANDOFF_NAME, HANDOFF_CORNER (SS, TT or FF) and HANDOFF_MODE (func or shift) are set
# by make.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# LIBRARIES AND LAYOUT
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(HANDOFF_ODB)

# PARASITICS
# The func session of each corner extracts the SPEF that its shift session reads.
# ASAP7 has one set of extraction rules, so every corner's SPEF holds the same values.
# The timer sees the wires only once the written file is read back.
set spef $out/$name.$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# BLOCK CONSTRAINTS
# The chip drives the ports itself, so the views are written from the constraints
# without their driving cells, which would count a BUFx4 into every input arc and
# into the clock's arrival.
set block_sdc $work/$name.$mode.$corner.block.sdc
set sdc_in [open constraints/$mode.sdc]
set sdc_out [open $block_sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell*" $line]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
read_sdc $block_sdc
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $spef

# HAND-OFF CONSTRAINTS
# The block's port budgets count from the mean clock arrival at its registers, which
# the sign-off helper finds in this session. The hand-off copy counts them from the
# clock's edge at its pin instead: the mean arrival is added to every input delay and
# taken off every output delay, so a tool needs nothing but the views to read it.
set outside {}
set lines {}
set sdc_in [open $block_sdc]
foreach line [split [read $sdc_in] "\n"] {
  if {[regexp {^\s*source\s} $line]} continue
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set outside $variable [list $clock [mean_clock_arrival $clock]]
    continue
  }
  set port_delay {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(.+)$}
  if {[regexp $port_delay $line -> command variable side delay objects]} {
    if {![dict exists $outside $variable]} { error "handoff: \$$variable is used before it is set" }
    lassign [dict get $outside $variable] clock arrival
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set line [format "%s -clock %s %s %.1f %s" $command $clock $side [expr {$delay + $sign * $arrival}] $objects]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}} $line]} {
    error "handoff: constraints/$mode.sdc has a line that the hand-off copy cannot resolve: $line"
  }
  lappend lines $line
}
close $sdc_in

set sdc_out [open $out/$name.$mode.$corner.sdc w]
puts $sdc_out "# $name, $mode mode, $corner corner, from constraints/$mode.sdc without its driving cells."
dict for {variable entry} $outside {
  lassign $entry clock arrival
  puts $sdc_out [format "# Port delays of %s count from its edge at the pin, %.1f ps before its mean register arrival." $clock $arrival]
}
puts $sdc_out [join $lines "\n"]
close $sdc_out

# SHIFT POWER
# No shift pattern has been simulated, so every net is taken to toggle in half the
# cycles, as random scan data does. The figure is an estimate.
if {$mode eq "shift" && $corner eq "TT"} {
  set_power_activity -global -activity 0.5 -duty 0.5
  with_output_to_variable power { report_power }
  set report [open $work/$name.shift.TT.power.rpt w]
  puts $report $power
  close $report
}

# TIMING VIEW AND ABSTRACT
if {$mode eq "func"} {
  write_timing_model -library_name ${name}_$corner $out/$name.$corner.lib
}

if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef $out/$name.lef

  # The integration netlist leaves out cells without signal pins (fill, taps, decaps).
  # The LVS netlist keeps every cell and its supply connections.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
      }
      if {!$signal} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/$name.v
  write_verilog -include_pwr_gnd $out/$name.pg.v
}
