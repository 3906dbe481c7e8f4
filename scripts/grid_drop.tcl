proc fail {message} {
  puts "grid_drop: FAIL $message"
  exit 1
}

# DESIGN
# scripts/grid_drop.py writes the inputs into DROP_WORK: power.txt (instance and watts)
# and NET.feeds (layer, x and y in um of each feed point).
set work $::env(DROP_WORK)
foreach lef $::env(DROP_LEFS) {
  read_lef $lef
}
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SHEET RESISTANCE
# Ohms per square: the kit's resistance per micron (setRC.tcl) times each layer's
# minimum width. M8 and M9 are taken as M7, since the kit leaves them out.
set sheet {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401}
set cut {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} [dict merge $sheet $cut] {
  [$tech findLayer $layer] setResistance $ohms
}

# INSTANCE POWER
# An instance that the power file does not name draws nothing, so that no figure
# rests on the solver's own activity.
set given [dict create]
set file [open $work/power.txt]
while {[gets $file line] >= 0} {
  dict set given [lindex $line 0] [lindex $line 1]
}
close $file

set placed 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[dict exists $given $plain]} {
    set watts [dict get $given $plain]
    set placed [expr {$placed + $watts}]
  } else {
    set watts 0.0
    incr missing
  }
  set_pdnsim_inst_power -inst $name -power $watts
}
puts [format "grid_drop: %.1f mW placed, %d instances not in the power file" [expr {$placed * 1e3}] $missing]

# FEED POINTS
# Each point must land on a wire of its net on the named layer, and becomes a square pin
# as wide as that wire. The grid's own pins are turned into plain wires first, since the
# solver feeds a net at every pin it has.
proc feed_net {block net_name feeds} {
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set boxes [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set wire [odb::dbSWire_create $net ROUTED]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set term [lindex [$net getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  set pin [odb::dbBPin_create $term]

  set file [open $feeds]
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set half 0
    if {[dict exists $boxes $layer]} {
      foreach box [dict get $boxes $layer] {
        lassign $box x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
        }
      }
    }
    if {$half == 0} {
      fail "feed point $layer $x $y is on no $layer wire of $net_name"
    }
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$px - $half}] [expr {$py - $half}] \
      [expr {$px + $half}] [expr {$py + $half}]
    incr count
  }
  close $file
  if {$count == 0} {
    fail "no feed point for $net_name"
  }
  $pin setPlacementStatus FIRM
  return $count
}

# SOLVE
foreach {net_name volts} [list VDD $::env(DROP_SUPPLY) VSS 0] {
  set count [feed_net $block $net_name $work/$net_name.feeds]
  puts "grid_drop: $net_name fed at $count points"
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -voltage_file $work/$net_name.voltage.csv \
    -error_file $work/$net_name.errors
}
