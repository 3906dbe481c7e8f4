# SCAN CHAINS
# Stitched after the first global placement, by location. Chains 0 to 14 take the clk
# registers in strips from west to east, each running north up the west half of its strip
# and back south down the east half. Chain 15 takes the cfg_clk registers alone.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set asynchronous {rst_n cfg_rst_n}

proc driver_of {net} {
  if {$net eq "NULL" || $net eq ""} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc port_of {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  return ""
}

# The port that a clock pin hangs on, through buffers and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[set port [port_of $net]] ne ""} { return $port }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# What drives a data pin, through buffers and inverters: a register or a port.
proc data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL" || $net eq ""} { return "" }
    if {[set port [port_of $net]] ne ""} { return [list port $port] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [list register [$inst getName]] }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# DOMAINS
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk cfg_clk}} { error "scan: no clock port found for [$inst getName]" }
  dict set domain [$inst getName] $port
  lappend flops $inst
}

# A chain must not end on a synchroniser's first stage, nor on the stage behind it:
# the scan output would load a stage that may feed only the next one.
set stage [dict create]
foreach inst $flops {
  set source [data_source [[$inst findITerm D] getNet]]
  lassign $source kind name
  set own [dict get $domain [$inst getName]]
  if {($kind eq "port" && $name in $asynchronous) || ($kind eq "register" && [dict get $domain $name] ne $own)} {
    dict set stage [$inst getName] 1
  }
}
foreach inst $flops {
  lassign [data_source [[$inst findITerm D] getNet]] kind name
  if {$kind eq "register" && [dict exists $stage $name] && [dict get $stage $name] == 1} {
    dict set stage [$inst getName] 2
  }
}

# The handshake synchronisers reset synchronously, so a gate sits in front of the first
# stage's D and the trace above misses them. Every synchroniser cell is therefore also
# found by its registers' names, meta_q and sync_q side by side in one instance.
set flop_names [lmap inst $flops { $inst getName }]
foreach name $flop_names {
  if {![regsub {\.meta_q([^.]*)$} $name {.sync_q\1} second]} continue
  if {$second ni $flop_names} continue
  dict set stage $name 1
  dict set stage $second 2
}

puts "Synchroniser stages kept off the chain ends: [dict size $stage]"

# ORDER
proc serpentine {members} {
  set by_x [lsort -integer -index 1 $members]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

set main {}
set port_clock {}
foreach inst $flops {
  lassign [centre $inst] x y
  if {[dict get $domain [$inst getName]] eq "clk"} {
    lappend main [list $inst $x $y]
  } else {
    lappend port_clock [list $inst $x $y]
  }
}
set main [lsort -integer -index 1 $main]
set order {}
set strips [expr {$chains - 1}]
for {set chain 0} {$chain < $strips} {incr chain} {
  set first [expr {$chain * [llength $main] / $strips}]
  set last [expr {($chain + 1) * [llength $main] / $strips - 1}]
  lappend order [serpentine [lrange $main $first $last]]
}
lappend order [serpentine $port_clock]

# STITCH
# Each scan port gets a buffer of its own beside the port, as every switching port has.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc port_buffer {block master term name} {
  set box [$term getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lmap one [lindex $order $chain] { lindex $one 0 }]
  if {![llength $members]} { error "scan: chain $chain has no registers" }

  # Move the last register that no synchroniser owns to the end.
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $stage [[lindex $members $index] getName]]} break
  }
  if {$index < 0} { error "scan: chain $chain holds only synchroniser stages" }
  if {$index < [llength $members] - 1} {
    puts "scan chain $chain: end kept off [[lindex $members end] getName]"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $net
  }
  set buffer [port_buffer $block $buffer_master $in_term "scan_in_${chain}_buffer"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm Y] connect $net
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [net_of $block [$inst findITerm QN] "scan_chain_${chain}_[$inst getName]"]
  }

  # The RTL ties the scan output low; the tie goes, and the last QN takes its place.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set load $out_term
  set tied [$out_term getNet]
  while {[set driver [driver_of $tied]] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set tied [$load getNet]
  }
  set driver [driver_of $tied]
  if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is not tied low in the netlist"
  }
  set buffer [port_buffer $block $buffer_master $out_term "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
  [$buffer findITerm Y] connect $net
  $load disconnect
  $load connect $net
  if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tied
  }

  set names [lmap inst $members { $inst getName }]
  puts $report "chain $chain [dict get $domain [lindex $names 0]] [llength $names]"
  foreach name $names { puts $report "  $name" }
  puts [format "scan chain %2d: %-7s %5d registers, ends on %s" $chain [dict get $domain [lindex $names 0]] [llength $names] [lindex $names end]]
}
close $report
