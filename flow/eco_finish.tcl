# METAL-ONLY ECO: FINAL DATABASE
# The spliced DEF (ECO_FINAL_DEF: the base layout's own lines, but for the touched nets)
# read into the edited database's technology and libraries, and written as the ECO's
# final database and netlist. What DEF does not carry is taken over from the edited
# database: locked placement, dont_touch on cells and nets, and the block's count of spare cells.
read_db $::env(ECO_EDIT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set locked {}
set kept_insts {}
set kept_nets {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { lappend locked [$inst getName] }
  if {[$inst isDoNotTouch]} { lappend kept_insts [$inst getName] }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend kept_nets [$net getName] }
}
set properties {}
foreach name {spare_cells} {
  set prop [odb::dbIntProperty_find $block $name]
  if {$prop eq "NULL" || $prop eq ""} { error "eco: $::env(ECO_EDIT_ODB) has no property $name" }
  lappend properties $name [$prop getValue]
}
odb::dbChip_destroy [$db getChip]

read_def $::env(ECO_FINAL_DEF)
set block [ord::get_db_block]
foreach name $locked { [$block findInst $name] setPlacementStatus LOCKED }
foreach name $kept_insts { [$block findInst $name] setDoNotTouch 1 }
foreach name $kept_nets { [$block findNet $name] setDoNotTouch 1 }
foreach {name value} $properties { odb::dbIntProperty_create $block $name $value }
set f [open $::env(ECO_TOUCHED)]
foreach line [split [string trim [read $f]] \n] {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "eco: [lindex $line 0] has no wiring in the final database" }
}
close $f
puts "eco: [llength $locked] cells locked, [llength $kept_insts] cells and [llength $kept_nets] nets dont_touch, properties: $properties"
write_db $::env(ECO_FINAL_ODB)
# The netlist leaves out cells with no signal pin (taps, fill, decap), as the flow's own does.
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
write_verilog $::env(ECO_FINAL_V) -remove_cells $physical
