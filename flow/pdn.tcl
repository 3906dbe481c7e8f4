# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, M6 and M7 down to the cells, and a mesh on M8 and M9,
# the two supply layers. The M5 pitch is half the kit's: the CRC trees draw enough
# current that the rails and their vias to M5 set much of the local drop.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0

# Straps of 1.8 um on both supply layers. M8 has them 1.0 um apart, the spacing that the
# kit asks of wide straps, so that it spreads each bump's current along the macro row.
# Each net's M9 straps repeat every 8 um from x = 3.46 um (VDD) and 7.46 um (VSS), which
# puts a strap of the right net under the centre of every bump (see the power grid in
# the specification).
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -pitch 8.0 -offset 1.30 -nets VDD
add_pdn_stripe -grid core -layer M9 -width 1.8 -pitch 8.0 -offset 5.30 -nets VSS

# Every pair of adjacent layers is joined on its own, since stacked vias from M5 to M8
# left M6 landing pads over the 640 nm height limit. Cut pitches wider than the kit's
# via arrays keep V6 to V8 within their spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# Over a macro M1 to M4 are the macro's own, so M6 is the only horizontal layer left to
# signals, and the table's read data crosses the row on it into the pin channels. The
# macro grids keep M6 at the core's density and carry the macros' current up wider M5
# straps instead. Their vertical straps stay a strap pitch clear of both sides of each
# macro, where the pins are, so the grid trims M6 back from there as well.
set block [ord::get_db_block]
set clearance 2.7

# As many sets as fit inside the clearance, centred on the macro.
proc macro_straps {grid layer width spacing pitch span clearance} {
  set set_width [expr {2 * $width + $spacing}]
  set count [expr {max(1, int(($span - 2 * $clearance - $set_width) / $pitch) + 1)}]
  set offset [expr {($span - ($count - 1) * $pitch - $set_width) / 2 + $width / 2}]
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $count
}

# The grids keep the core's straps 0.5 um from a macro's pin sides but only 0.2 um from
# its bottom and top. At 0.5 the core's M5 straps stopped one rail short of the top row
# under each macro, whose upper rail is VSS on both revisions, and that rail drew its
# current along M1 and M2 from the nearest channel: B's worst VSS drop (run 16, 1.84%)
# sat on it, 18 um from the descriptor ring's channel. Between stacked table macros the
# two grids overlapped and left each upper macro's lowest VSS pin without vias to M5.
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $masters $master] < 0} {
    lappend masters $master
  }
}

foreach master $masters {
  set name [$master getName]
  set span [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $name -halo {0.5 0.2 0.5 0.2}
  macro_straps $name M5 0.216 0.072 2.7 $span $clearance
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.3
  macro_straps $name M7 0.544 0.2 5.4 $span $clearance
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch 0.078
}
