# SCAN ENABLE
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports scan_en]

# PORT BUFFERS
source [file join [file dirname [info script]] port_buffers.tcl]
