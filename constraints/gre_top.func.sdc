source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# TEST CONTROLS
# Functional mode: scan enable is low, so the flops take D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is low, so both resets reach the logic through their synchronisers.
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT LOADS AND DRIVERS
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# INGRESS
set core_outside [at_mean_arrival clk]

set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$core_outside -max 3.2 $ingress_inputs
set_input_delay {*}$core_outside -min 0.0 $ingress_inputs
set_output_delay {*}$core_outside -max 3.2 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# EGRESS
set_input_delay {*}$core_outside -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$core_outside -max 3.6 $egress_outputs
set_output_delay {*}$core_outside -min 0.0 $egress_outputs

# REGISTER PORT
set register_outside [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max 9.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -max 9.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# TEST PORTS
# Chains 0 to 7 shift on clk and chain 8 on reg_clk.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_test_budget [expr {0.4 * 7.142}]
set_input_delay {*}$core_outside -max $core_test_budget $core_chain_inputs
set_input_delay {*}$core_outside -min 0.0 $core_chain_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs

set register_test_budget [expr {0.4 * 20.0}]
set_input_delay {*}$register_outside -max $register_test_budget [get_ports {scan_in[8]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_outside -max $register_test_budget [get_ports {scan_out[8]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# rst_n clears the clk domain through its reset synchroniser, and both resets enter the register handshake as data
# through two-flop synchronisers. Each is given a zero input delay against its own clock only so that the timer
# starts paths at the pin, and is then bounded to one core period so that an assertion reaches every synchroniser
# within a cycle.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The synchronisers resolve the release, so a hold or removal check against either clock has no meaning here.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# reg_rst_n forces reg_ack low through one gate while the master is in reset, so the path has no reg_clk timing.
# The top bench checks that reg_ack is low in every cycle in which reg_rst_n is low.
set_false_path -from [get_ports reg_rst_n] -to [get_ports reg_ack]

# REGISTER PORT CROSSINGS
# clk and reg_clk are asynchronous. Requests and completions cross through two-flop synchronisers, and the
# captured address, data and read-back buses are held while the synchronised handshake qualifies them. Bound
# every crossing to one core period, well inside the two synchroniser cycles that stand behind a held bus.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks have no phase relation, so hold between them is not checked, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
