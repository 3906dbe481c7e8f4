# Global routing of the clock-tree database with most of M2 and M3 held in reserve, which
# leaves edges over capacity that no clean-up session clears, so the clean-up must stop.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_global_routing_layer_adjustment M2 0.85
set_global_routing_layer_adjustment M3 0.85
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion
source $::env(CLEANUP_SCRIPT)
