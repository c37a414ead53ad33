# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Functional mode: scan shift is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate of
# the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x28 */fakeram7_256x32}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# SUBSTREAM INPUTS
set substream_in [get_ports {sub_tdata[*] sub_tvalid[*] sub_tlast[*]}]
set_input_delay {*}$core_edge -max 470 $substream_in
set_input_delay {*}$core_edge -min 0 $substream_in
set_output_delay {*}$core_edge -max 470 [get_ports {sub_tready[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {sub_tready[*]}]

# RESIDUAL LINK
set residual_in [get_ports {res_req_ready[*] res_rsp_valid[*] res_rsp_range[*] res_rsp_offset[*] res_rsp_bitpos[*] res_rsp_tu[*]}]
set residual_out [get_ports {res_req_valid[*] res_req_range[*] res_req_offset[*] res_req_bitpos[*] res_req_cu[*] res_rsp_ready[*]}]
set_input_delay {*}$core_edge -max 530 $residual_in
set_input_delay {*}$core_edge -min 0 $residual_in
set_output_delay {*}$core_edge -max 530 $residual_out
set_output_delay {*}$core_edge -min 0 $residual_out

# CU DESCRIPTORS
set_input_delay {*}$core_edge -max 590 [get_ports {cu_ready[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {cu_ready[*]}]
set descriptor_out [get_ports {cu_valid[*] cu_data[*]}]
set_output_delay {*}$core_edge -max 590 $descriptor_out
set_output_delay {*}$core_edge -min 0 $descriptor_out

# REGISTER RING
set ring_in [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_edge -max 4000 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 4000 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# TEST PORTS
set core_test_budget [expr {0.4 * 1176}]
set ring_test_budget [expr {0.4 * 10000}]
set core_test_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max $core_test_budget $core_test_in
set_input_delay {*}$core_edge -min 0 $core_test_in
set_output_delay {*}$core_edge -max $core_test_budget $core_test_out
set_output_delay {*}$core_edge -min 0 $core_test_out
set_input_delay {*}$ring_edge -max $ring_test_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max $ring_test_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[8]}]

# RESETS AND CLOCK CROSSINGS
# Both modes take the same bounds. Once the flops are swapped for scan flops,
# most of these paths exist in the functional mode only.
source constraints/gulbene_ctd_crossings.tcl
