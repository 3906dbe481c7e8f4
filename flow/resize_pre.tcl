# SCAN ENABLE
# Under the functional case analysis scan_en is a constant, and design repair never sees
# the slew of its tree. The case is lifted for the repair after placement, so that the
# tree to every scan flop and clock gate is built to the slew and load limits.
unset_case_analysis [get_ports scan_en]
