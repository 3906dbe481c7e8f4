# M6 RESERVE
# Global routing keeps 10% of M6 in reserve, against the platform's 25% on every layer.
# Over the macros M6 is the only horizontal layer left to signals and its wires only
# pass over, with no pin to reach. Run 07's detailed routing finished without a
# violation where global routing had filled 8 of the 9 M6 tracks of a gcell.
set_global_routing_layer_adjustment M6 0.10

# M2 AND M4 RESERVE
# The hold macros' 256 read-data nets run east under the hold and egress macros to the
# hold unit's output registers, on M2 and M4 beside the cells there. With the 6% more
# cells of the function repairs, the placement guides (flow/macros.tcl) took the edges
# left over capacity at the end of global routing from 3 and 5 to one on each revision,
# each a track over the platform's 25% reserve with free tracks left. A reserve of 20%
# on these two layers ended both at none, and detailed routing then finished without a
# violation (run 23).
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.20

# M3 AND M5 RESERVE
# The table's second pin channel carries the read data of its stacked macros down and
# their addresses up, between macros that leave only M5 and M7 above them. After the
# hold buffer's repair (run 25) global routing left 12 vertical edges there one or two
# tracks over the platform's 25% reserve on revision B, with free tracks left, through
# ten clean-up sessions. The same 20% as on M2 and M4 ended the channel at none.
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M5 0.20
