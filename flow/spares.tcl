# SPARE CELLS
# Groups of spare cells on a square grid over the core, for changes made later in the
# metal layers alone. A grid point that falls on a macro moves sideways to the nearest
# row piece at its height (a pin channel or the macro row's spare width), and one that
# then lands near a group already made is dropped. The cells go into free sites nearest
# their group's centre and stay locked (FIXED in DEF), so the floorplan's utilization counts them and
# placement works around them. Gates and tie cells are dont_touch. The flops are not,
# since a dont_touch flop stops the tree builder: they hang on clk ahead of any clock
# gate, take scan_en on SE and a tie on D, and the stitch puts them in the chains like
# every register.
set ::block [ord::get_db_block]
set block $::block
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set merge [expr {round($::env(SPARE_MERGE_UM) * $dbu)}]
set reach_limit $::env(SPARE_REACH_UM)
set core [$block getCoreArea]

# GROUP CONTENTS
set group_cells {
  ff0 SDFHx1 ff1 SDFHx1 xor2 XOR2x2 xnor2 XNOR2x2 aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1
  buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1 buf2 BUFx2 inv3 INVx3 inv1 INVx1 tielo TIELOx1
}
set clock_net [[$block findBTerm clk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_en_net eq "NULL"} { error "spares: clk or scan_en has no net" }

# ROWS
# Row pieces by their lower edge, and the sites that taps and end caps already hold.
set ::rows [dict create]
set ::taken [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set ::row_bottoms [lsort -integer [dict keys $::rows]]

proc pieces_at {y} {
  foreach bottom $::row_bottoms {
    foreach piece [dict get $::rows $bottom] {
      if {$y >= $bottom && $y < [lindex $piece 4]} { lappend found $piece }
    }
  }
  return [expr {[info exists found] ? $found : {}}]
}

# GROUP CENTRES
set centres {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set best {}
    foreach piece [pieces_at $y] {
      lassign $piece left right
      set width [expr {$right - $left}]
      set margin [expr {min($width / 2, round(5.0 * $dbu))}]
      set cx [expr {max($left + $margin, min($right - $margin, $x))}]
      set distance [expr {abs($cx - $x)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $cx] }
    }
    if {$best eq {}} continue
    set cx [lindex $best 1]
    set near 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - $cx, [lindex $centre 1] - $y) < $merge} { set near 1; break }
    }
    if {!$near} { lappend centres [list $cx $y] }
  }
}

# REACH
# Sites under the edges of the macros can lie farther from the grid's groups than the
# grid promises, where a grid point has moved into a channel. The farthest site, sampled
# every 2 um along every tenth row, gets a group of its own until none is over the limit.
proc farthest_site {centres} {
  set dbu [$::block getDbUnitsPerMicron]
  set reach {0 0 0}
  foreach bottom [lmap {bottom skip1 skip2 skip3 skip4 skip5 skip6 skip7 skip8 skip9} $::row_bottoms {set bottom}] {
    foreach piece [dict get $::rows $bottom] {
      set y [expr {($bottom + [lindex $piece 4]) / 2}]
      for {set x [lindex $piece 0]} {$x <= [lindex $piece 1]} {incr x [expr {2 * $dbu}]} {
        set nearest inf
        foreach centre $centres {
          set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
        }
        if {$nearest > [lindex $reach 0]} { set reach [list $nearest $x $y] }
      }
    }
  }
  return $reach
}

set added 0
while {1} {
  lassign [farthest_site $centres] reach x y
  if {$reach <= $reach_limit * $dbu} break
  if {[incr added] > 20} {
    error [format "spares: a site at %.1f %.1f um lies %.1f um from the nearest group, after 20 groups added" \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$reach / $dbu}]]
  }
  lappend centres [list $x $y]
}
set reach [expr {$reach / $dbu}]

# FREE SITES
# The free stretch of a row piece nearest to x for a cell of the given width, as
# {cost x}, or {} if the piece has no room.
proc free_spot {bottom piece width cx cy} {
  lassign $piece left right orient site top
  set busy [expr {[dict exists $::taken $bottom] ? [lsort -integer -index 0 [dict get $::taken $bottom]] : {}}]
  set gaps {}
  set start $left
  foreach interval $busy {
    lassign $interval x0 x1
    if {$x1 <= $left || $x0 >= $right} continue
    if {$x0 > $start} { lappend gaps [list $start $x0] }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $right} { lappend gaps [list $start $right] }
  set best {}
  set dy [expr {abs(($bottom + $top) / 2 - $cy)}]
  foreach gap $gaps {
    lassign $gap g0 g1
    set low [expr {$left + (($g0 - $left + $site - 1) / $site) * $site}]
    set high [expr {$left + (($g1 - $width - $left) / $site) * $site}]
    if {$high < $low} continue
    set x [expr {$left + round(double($cx - $width / 2 - $left) / $site) * $site}]
    set x [expr {max($low, min($high, $x))}]
    set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
    if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $x] }
  }
  return $best
}

proc place_spare {master name cx cy} {
  set width [$master getWidth]
  set best {}
  foreach bottom $::row_bottoms {
    set piece_list [dict get $::rows $bottom]
    set dy [expr {abs($bottom - $cy)}]
    if {$best ne {} && $dy > [lindex $best 0]} continue
    foreach piece $piece_list {
      set spot [free_spot $bottom $piece $width $cx $cy]
      if {$spot ne {} && ($best eq {} || [lindex $spot 0] < [lindex $best 0])} {
        set best [list [lindex $spot 0] [lindex $spot 1] $bottom [lindex $piece 2]]
      }
    }
  }
  if {$best eq {}} { error "spares: no free site for $name" }
  lassign $best cost x bottom orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $bottom
  $inst setPlacementStatus LOCKED
  dict lappend ::taken $bottom [list $x [expr {$x + $width}]]
  return $inst
}

# GROUPS
set index 0
set area 0.0
foreach centre $centres {
  lassign $centre cx cy
  set prefix [format "spare_g%02d" $index]
  set tie_net [odb::dbNet_create $block ${prefix}_tie0]
  foreach {role cell} $group_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_R" }
    set inst [place_spare $master ${prefix}_$role $cx $cy]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$role eq "tielo"} {
      [$inst findITerm L] connect $tie_net
    } elseif {[string match ff* $role]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_en_net
      [$inst findITerm D] connect $tie_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
    }
    if {![string match ff* $role]} { $inst setDoNotTouch 1 }
  }
  $tie_net setDoNotTouch 1
  incr index
}
odb::dbIntProperty_create $block spare_cells [expr {$index * [llength $group_cells] / 2}]

puts [format "spares: %d groups of %d cells, %d on a %.1f um grid and %d added, %.1f um2, farthest site %.1f um from a group" \
  $index [expr {[llength $group_cells] / 2}] [expr {$index - $added}] [expr {$pitch / double($dbu)}] $added $area $reach]
