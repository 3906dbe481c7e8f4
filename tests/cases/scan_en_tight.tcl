# The scan-enable report on the placed database with a limit of 100 ps, which the tree
# does not meet, so the report must stop the script.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set ::env(SCAN_EN_SLEW_LIMIT) 100
source $::env(SCAN_EN_SCRIPT)
