# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]

# MODE
# Scan shift: every scan flop selects SI and every clock gate is open. scan_en stays
# held, not timed as data: given the scan budget against both clocks it would launch
# paths from each clock into the other's domain, which as crossings need a bound of at
# most 1 ns, less than the 4.5 ns budget itself. The flow times it in its stead.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {s_axis_tready cfg_ack cfg_rdata[*] scan_out[*]}]
set_load 10 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# INGRESS, WEST EDGE
set ingress_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$clk_outside -max 400 $ingress_in
set_input_delay {*}$clk_outside -min 0 $ingress_in
set_output_delay {*}$clk_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# EGRESS, EAST EDGE
set egress_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$clk_outside -max 500 $egress_out
set_output_delay {*}$clk_outside -min 0 $egress_out
set_input_delay {*}$clk_outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]

# REGISTER PORT, SOUTH EDGE
set register_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4500 $register_in
set_input_delay {*}$cfg_outside -min 0 $register_in
set_output_delay {*}$cfg_outside -max 4500 $register_out
set_output_delay {*}$cfg_outside -min 0 $register_out

# SCAN, SOUTH EDGE
# Chains 0 to 14 hold clk registers, chain 15 the cfg_clk registers.
set scan_main_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_main_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 4500 $scan_main_in
set_input_delay {*}$clk_outside -min 0 $scan_main_in
set_output_delay {*}$clk_outside -max 4500 $scan_main_out
set_output_delay {*}$clk_outside -min 0 $scan_main_out
set_input_delay {*}$cfg_outside -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# Keys, lifetime and timeouts reach clk as one snapshot, and counter accesses as an address
# with a write flag, each behind a four-phase request/acknowledge handshake whose request
# passes a two-flop synchronizer. The bound keeps the data settled well before the
# synchronized request can load it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The acknowledges return to cfg_clk through two-flop synchronizers, the counter data
# beside them, bounded the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# RESETS
# Both resets are asynchronous inputs that enter only their synchronisers, in either domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
