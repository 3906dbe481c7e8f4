# LAYOUT CHANGE: BACKLOG_THRESHOLD ABOVE THE BOUND ACTS AS THE BOUND
# The edit of release 1.2's routed database, in the metal layers alone. The patched RTL
# (10_rtl.patch) adds "backlog < BACKLOG_BOUND" (400) to the term "backlog <
# backlog_threshold" of init_room. In the netlist that term is one net (lt), and the
# egress backlog's bits are nets too (found by function with scripts/eco_find_nets.py),
# so the change is
#
#     room = lt & !(b9 | b8 & b7 & (b6 | b5 | b4))
#
# made from spare gates of two groups. The near group, beside the backlog's subtractor,
# makes "backlog < 400" and drives it south with its BUFx4; the far group, beside the
# loads of lt, ANDs it in with its NAND2 and INVx3, so that lt keeps its own strong
# driver over the long way south. (An AO22x1 beside the subtractor driving that wire
# missed setup by 59 ps; one in the far group took 111 ps there.)
#
#     near inv1   Y = !b6
#     near nor2   Y = !(!b8 | !b7)                  = b8 & b7
#     near aoi22  Y = !(b5 & b5 | b4 & b4)          = !(b5 | b4)
#     near nand2  Y = !(!(b5 | b4) & !b6)           = b6 | b5 | b4
#     near oai22  Y = !((b9 | b8b7) & (b9 | b6to4)) = backlog < 400
#     near buf4   Y = backlog < 400, driven south
#     far  nand2  Y = !(lt & below)
#     far  inv3   Y = lt & below                    = room, to every load that lt had
#
# b6 is taken from its inverter rather than from the full adder that makes !b6, whose
# sum output is weak. The net names are synthesis's own and the same on both
# revisions; the groups are each revision's nearest. Every net on which a pin is
# connected or disconnected is listed in ECO_TOUCHED (old nets, new nets and both
# groups' tie nets), and its wiring is destroyed here, to be routed again by
# flow/eco_route.tcl.
set block [ord::get_db_block]
set groups {a {near spare_g40 far spare_g15} b {near spare_g50 far spare_g15}}
set group_of [dict get $groups $::env(REVISION)]
set nets {
  b9 _080045_  nb8 _076515_  nb7 _070062_  b6 _064842_  b5 _064194_  b4 _054791_  lt _082418_
}
set new_nets {
  nb6 eco_thr_nb6  b8b7 eco_thr_b8b7  nb5b4 eco_thr_nb5b4  b6to4 eco_thr_b6to4
  below eco_thr_below400  below_far eco_thr_below400_far  nroom eco_thr_nroom  room eco_thr_room
}
# group role master {pin net-key ...}; net keys name nets above, or new nets
set gates {
  near inv1  INVx1_ASAP7_75t_R   {A b6 Y nb6}
  near nor2  NOR2x1_ASAP7_75t_R  {A nb8 B nb7 Y b8b7}
  near aoi22 AOI22x1_ASAP7_75t_R {A1 b5 A2 b5 B1 b4 B2 b4 Y nb5b4}
  near nand2 NAND2x1_ASAP7_75t_R {A nb5b4 B nb6 Y b6to4}
  near oai22 OAI22x1_ASAP7_75t_R {A1 b9 A2 b8b7 B1 b9 B2 b6to4 Y below}
  near buf4  BUFx4_ASAP7_75t_R   {A below Y below_far}
  far  nand2 NAND2x1_ASAP7_75t_R {A lt B below_far Y nroom}
  far  inv3  INVx3_ASAP7_75t_R   {A nroom Y room}
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in the base" }
  return $net
}
set ::block $block
set touched [dict create]
foreach {key name} $nets { dict set net_of $key [eco_net $name] }
foreach {key name} $new_nets {
  if {[$block findNet $name] ne "NULL"} { error "eco: $name already exists" }
  dict set net_of $key [odb::dbNet_create $block $name]
  dict set touched $name new
}
# LOADS OF LT MOVE TO ROOM
set lt [dict get $net_of lt]
set room [dict get $net_of room]
set moved {}
foreach iterm [$lt getITerms] {
  if {[$iterm isOutputSignal]} continue
  set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  $iterm connect $room
  lappend moved $where
}
if {[llength $moved] == 0} { error "eco: [$lt getName] has no load" }
puts "eco: moved from [$lt getName] to [$room getName]: $moved"
dict set touched [$lt getName] old
dict set touched [$room getName] new

# SPARE GATES
foreach {side role master pins} $gates {
  set group [dict get $group_of $side]
  set tie [eco_net ${group}_tie0]
  set inst [$block findInst ${group}_$role]
  if {$inst eq "NULL"} { error "eco: no spare ${group}_$role" }
  if {[[$inst getMaster] getName] ne $master} { error "eco: ${group}_$role is [[$inst getMaster] getName], not $master" }
  if {[$inst getPlacementStatus] ne "LOCKED"} { error "eco: ${group}_$role is not a locked spare" }
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach {pin key} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {$old ne $tie} { error "eco: ${group}_$role/$pin is on [$old getName], not the group's tie" }
      $iterm disconnect
      dict set touched [$tie getName] old
    }
    set net [dict get $net_of $key]
    $iterm connect $net
    if {![dict exists $touched [$net getName]]} { dict set touched [$net getName] old }
    puts [format "eco: %s/%s -> %s" [$inst getName] $pin [$net getName]]
  }
  $tie setDoNotTouch 1
}

# WIRING OF THE TOUCHED NETS
set out [open $::env(ECO_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $out "$name [dict get $touched $name] [llength [$net getITerms]]"
}
close $out
puts "eco: [dict size $touched] nets touched, listed in $::env(ECO_TOUCHED)"
