# SCAN FLOPS
# Synthesis maps every register to DFFHQNx1-3. Each is replaced by the scan flop of the
# same drive and threshold (SDFHx1-3, also QN only), under the same name, before
# anything is placed. SE joins scan_en now, SI is stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the gates it adds low. Each joins scan_en, so that
# shift mode opens every gate.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] eq $scan_en} continue
  $pin disconnect
  $pin connect $scan_en
  incr opened
}
puts "Clock gates opened by scan_en: $opened"

# A register of any other kind could not join a chain.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "scan: [$inst getName] is a $master, which has no scan flop"
  }
}
puts "Scan flops: $swapped"
