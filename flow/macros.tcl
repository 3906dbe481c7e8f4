# MACRO ROW
# All macros stand in one row along the north edge of the core, flush with its top, so
# that revision B moves them down with its outline. Each pair faces a shared pin channel:
# the west macro is mirrored (pins east), the east one is not (pins west).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL_UM)

proc macros_of {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_at {block name x y orient} {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-48s %s %8.3f %8.3f" $name $orient $x $y]
}

set table [macros_of $block fakeram7_128x64 *u_assoc*]
set ring [macros_of $block fakeram7_128x64 *u_egress*]
set hold [macros_of $block fakeram_256x128 *u_hold*]
set egress [macros_of $block fakeram_256x128 *u_egress*]
if {[llength $table] != 12 || [llength $ring] != 2 || [llength $hold] != 2 || [llength $egress] != 4} {
  error "macro row: expected 12 table, 2 descriptor, 2 hold and 4 egress macros, found [llength $table], [llength $ring], [llength $hold] and [llength $egress]"
}

# Association table, west end: two pairs of columns, three macros high. A bank's two
# halves sort next to each other and share one channel, bank 0 at the top. Stacked
# macros keep a gap, or the router cannot reach the lowest pin of the upper one.
# The spare width of the row widens the second pair's channel: the read multiplexers
# of all six banks sit there, and with the hold buffers that repair adds on the
# macros' inputs its vertical tracks ran out in global routing (run 11).
set table_width 16.72
set table_height 21.6
set buffer_width 16.72
set buffer_height 84.0
set gap $::env(MACRO_STACK_GAP_UM)
set spare [expr {$core_right - $core_left - 2 * (2 * $table_width + $channel) - 4 * (2 * $buffer_width + $channel)}]
if {$spare < 0} {
  error "macro row: the core is [expr {-$spare}] um too narrow for the macros and their channels"
}
puts [format "macro row: %.3f um spare, given to the table's second channel" $spare]
foreach {low high} $table index {0 1 2 3 4 5} {
  set pair [expr {$index / 3}]
  set row [expr {$index % 3}]
  set x [expr {$core_left + $pair * (2 * $table_width + $channel)}]
  set pair_channel [expr {$pair == 1 ? $channel + $spare : $channel}]
  set y [expr {$core_top - ($row + 1) * $table_height - $row * $gap}]
  place_at $block $low $x $y MY
  place_at $block $high [expr {$x + $table_width + $pair_channel}] $y R0
}

# Egress four at the east end, flush with the core's east edge, with the descriptor
# ring's pair and the hold pair west of them. The hold pair's west macro abuts the
# table's last column back to back, neither with pins on that side.
set pair_width [expr {2 * $buffer_width + $channel}]
set y [expr {$core_top - $buffer_height}]
set x [expr {$core_right - 2 * $pair_width}]
foreach {west east} $egress {
  place_at $block $west $x $y MY
  place_at $block $east [expr {$x + $buffer_width + $channel}] $y R0
  set x [expr {$x + $pair_width}]
}

set x [expr {$core_right - 3 * $pair_width}]
set ring_y [expr {$core_top - $table_height}]
place_at $block [lindex $ring 0] $x $ring_y MY
place_at $block [lindex $ring 1] [expr {$x + $table_width + $channel}] $ring_y R0

set x [expr {$core_right - 4 * $pair_width}]
place_at $block [lindex $hold 0] $x $y MY
place_at $block [lindex $hold 1] [expr {$x + $buffer_width + $channel}] $y R0

# PLACEMENT GUIDES
# Areas where global placement holds at most a share of cells, so that it leaves tracks
# for the wires that pass; flow/detail_place_pre.tcl removes them before detailed
# placement. In run 11 global routing overflowed by a track in two kinds of place:
# - In the table's pin channels, and over the second pair's west macro between
#   stacked macros. The placer had put the read multiplexers of all six banks in the
#   second channel, so the first pair's read data crossed that macro and ran down the
#   channel beside the macros' own wires and hold buffers. Capped, the channels keep
#   the address and write registers beside the pins, and the multiplexers go below the
#   table, where each channel's data arrives straight down.
# - On M2 and M4 just below the hold and egress macros, where the wires of the cells
#   under them turn into the pin channels and round the hold pair's east corner, and
#   where the egress output multiplexers stood densest.
proc placement_guide {name x0 y0 x1 y1 percent} {
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $percent
  puts [format "guide %s: %.3f %.3f to %.3f %.3f um, at most %s%% cells" $name $x0 $y0 $x1 $y1 $percent]
}
set table_bottom [expr {$core_top - 3 * $table_height - 2 * $gap}]
foreach pair {0 1} {
  set x [expr {$core_left + $pair * (2 * $table_width + $channel) + $table_width}]
  set pair_channel [expr {$pair == 1 ? $channel + $spare : $channel}]
  placement_guide "table channel $pair" $x $table_bottom [expr {$x + $pair_channel}] $core_top \
    $::env(MACRO_CHANNEL_DENSITY)
}
set band [expr {$::env(MACRO_BAND_UM)}]
set band_top [expr {$core_top - $buffer_height}]
placement_guide "band under the hold and egress macros" [expr {$core_right - 4 * $pair_width}] \
  [expr {$band_top - $band}] $core_right $band_top $::env(MACRO_BAND_DENSITY)
# The pocket under the descriptor ring's pair, between the hold pair and the egress
# macros, is walled by macros on three sides, so every wire of its cells leaves to the
# south. The CRC registers and trees of the hold and egress units filled it to 70-90%,
# and the edges across its lower part stayed a track over in global routing.
placement_guide "pocket under the descriptor ring" [expr {$core_right - 3 * $pair_width}] $band_top \
  [expr {$core_right - 2 * $pair_width}] $ring_y $::env(MACRO_POCKET_DENSITY)
# The egress pin channels, where the cells stood densest beside the pins of two
# macros (see flow/config.mk).
if {[info exists ::env(MACRO_EGRESS_CHANNEL_DENSITY)] && $::env(MACRO_EGRESS_CHANNEL_DENSITY) ne ""} {
  set x [expr {$core_right - 2 * $pair_width + $buffer_width}]
  foreach pair {0 1} {
    set x0 [expr {$x + $pair * $pair_width}]
    placement_guide "egress channel $pair" $x0 $y [expr {$x0 + $channel}] $core_top \
      $::env(MACRO_EGRESS_CHANNEL_DENSITY)
  }
}
