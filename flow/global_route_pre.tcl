# M6 RESERVE
# Global routing keeps 10% of M6 in reserve, against the platform's 25% on every layer.
# Over the macros M6 is the only horizontal layer left to signals and its wires only
# pass over, with no pin to reach. Run 07's detailed routing finished without a
# violation where global routing had filled 8 of the 9 M6 tracks of a gcell.
set_global_routing_layer_adjustment M6 0.10
