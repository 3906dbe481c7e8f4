# SCAN ENABLE
# Port buffering skips scan_en, a constant under either mode's case analysis, so its
# buffer is inserted here, at the port. Under the functional case analysis design repair
# would never see the slew of the tree behind it, so the case is lifted for the repair
# after placement, and the tree to every scan flop and clock gate is built to the slew
# and load limits.
set scan_en_term [[ord::get_db_block] findBTerm scan_en]
set scan_en_box [$scan_en_term getBBox]
set scan_en_core [[ord::get_db_block] getCoreArea]
set scan_en_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set scan_en_x [expr {([$scan_en_box xMin] + [$scan_en_box xMax]) / 2.0 / $scan_en_dbu}]
set scan_en_y [expr {[$scan_en_core yMin] / double($scan_en_dbu)}]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -location [list $scan_en_x $scan_en_y] \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered
unset_case_analysis [get_ports scan_en]
