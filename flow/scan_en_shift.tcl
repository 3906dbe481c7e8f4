# SCAN ENABLE IN SHIFT
# The shift mode's constraints hold scan_en at 1, so its paths are given here as the
# shift mode would time them as data: the case is lifted and scan_en gets the scan
# budget (4.5 ns max, 0 min) against each clock from its mean register arrival. The chip
# times scan_en against the clock of each domain it reaches, so a delay given against
# one clock launches nothing into the other clock's domain. SCAN_EN_MAX_PS replaces the
# budget for the check of the check.
set scan_en_port [get_ports scan_en]
set scan_en_max 4500
if {[info exists ::env(SCAN_EN_MAX_PS)]} { set scan_en_max $::env(SCAN_EN_MAX_PS) }
unset_case_analysis $scan_en_port
set_input_delay {*}[at_mean_arrival clk] -max $scan_en_max $scan_en_port
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_en_port
set_input_delay {*}[at_mean_arrival cfg_clk] -max $scan_en_max -add_delay $scan_en_port
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 -add_delay $scan_en_port
set_false_path -from [get_clocks cfg_clk] -through $scan_en_port -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $scan_en_port -to [get_clocks cfg_clk]
