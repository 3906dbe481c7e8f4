# SCAN ENABLE
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports scan_en]
