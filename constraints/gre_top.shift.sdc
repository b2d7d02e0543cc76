source /opt/signoff/sdc.tcl

# SHIFT CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# TEST CONTROLS
# Shift mode: scan enable is high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode is high, so the core reset bypasses its synchroniser.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while the chains shift, as a reset would clear the shifted state.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT LOADS AND DRIVERS
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# TEST PORTS
# Chains 0 to 7 shift on clk and chain 8 on reg_clk.
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
set test_budget [expr {0.4 * 40.0}]

set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $test_budget $core_chain_inputs
set_input_delay {*}$core_outside -min 0.0 $core_chain_inputs
set_output_delay {*}$core_outside -max $test_budget $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs

set_input_delay {*}$register_outside -max $test_budget [get_ports {scan_in[8]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_outside -max $test_budget [get_ports {scan_out[8]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[8]}]

# FUNCTIONAL PORTS
# The tester applies the other ports with the same timing as the scan ports of their clock.
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast m_axis_tready}]
set_input_delay {*}$core_outside -max $test_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$core_outside -max $test_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set register_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max $test_budget $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -max $test_budget $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# CLOCK CROSSINGS
# The chains never mix clocks, so the only paths between clk and reg_clk are the functional crossings of the
# register port, which shift does not use. They keep the functional bound of one core period.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The tester runs the two clocks with no phase relation, so hold between them is not checked, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
