# The shift constraints with scan_en given 9.9 ns of the 10 ns clk period outside the
# block, which no tree meets. Read from the project's root.
source constraints/shift.sdc
set_input_delay {*}$clk_outside -max 9900 -add_delay [get_ports scan_en]
