include = "signoff/gre_top.limits.toml"
design = "designs/gre_top.json"

[files]
synth = "build/gre_top/1_synth.v"
odb = "build/gre_top/final.odb"
gds = "build/gre_top/final.gds"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# LANE PARTITION
# The lane's views differ by mode (the shift views time the reset pin as shift holds it). Each mode reads its own
# through corners of its own below, which take the kit's cells and the lane's views for that mode.
[[macro]]
name = "gre_lane"
lef = "build/gre_lane/views/gre_lane.lef"
gds = "build/gre_lane/final.gds"
lib = { slow_1p08V_125C = "build/gre_lane/views/gre_lane_slow_1p08V_125C.lib", typ_1p20V_25C = "build/gre_lane/views/gre_lane_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/gre_lane/views/gre_lane_fast_1p32V_m40C.lib", shift_slow_1p08V_125C = "build/gre_lane/views/gre_lane_shift_slow_1p08V_125C.lib", shift_typ_1p20V_25C = "build/gre_lane/views/gre_lane_shift_typ_1p20V_25C.lib", shift_fast_1p32V_m40C = "build/gre_lane/views/gre_lane_shift_fast_1p32V_m40C.lib" }

# PORT BUDGETS
# The specification's budgets stand in the limits. These add the clock and reset drivers, and the tester's timing of
# the functional ports while the chains shift.
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["s_axis_*", "m_axis_*", "reg_req", "reg_ack", "reg_wr", "reg_addr*", "reg_wdata*", "reg_rdata*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gre_top.func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/gre_top.shift.sdc"]
corners = ["shift_slow_1p08V_125C", "shift_typ_1p20V_25C", "shift_fast_1p32V_m40C"]

# CORNERS
# The kit's three, and the same three again for the shift mode with the lane's shift views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[corner]]
name = "shift_slow_1p08V_125C"
role = "slow"
rc = "max"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "shift_typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "shift_fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops with scan flops and stitches the nine chains after placement, through the lanes' scan_in pins, which the RTL ties low; a lane reads scan_in only while scan_en is 1"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable register field is FRAME_BINS[9:0], and write data bits that no register lists are ignored"

# CROSSINGS
# Registers are named as in the final netlist, where a flop that drives a port of its module takes the name of the
# top-level net behind that port (u_reg_front's request and hold registers, u_regfile's done and read data).
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stages*"]
modes = ["func"]
reason = "the core reset clears the clk domain asynchronously and is released there through two flops; it clears nothing in reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_regfile.u_core_reset_sync.meta", "u_reg_front.u_core_reset_sync.meta"]
modes = ["func"]
reason = "the core reset reaches the register file and the register front end as data through two flops that no reset clears, and acts there synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["u_regfile.u_port_reset_sync.meta", "u_reg_front.u_port_reset_sync.meta"]
modes = ["func"]
reason = "the register port reset reaches both halves of the register handshake as data through two flops and clears them synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["reg_request"]
reason = "level request of the four-phase register handshake, from reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_done"]
reason = "level completion of the register handshake, from clk into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["hold_wr", "hold_addr", "hold_wdata"]
reason = "hold registers load only when a request is accepted and stay put until the synchronised completion returns"

[[crossing]]
scheme = "qualified"
from = ["core_rdata"]
reason = "read data is stable while the completion is high, and is captured only on the synchronised completion"

# POWER
[power]
workload = "test=workload"

# Clock-network power recovery of release 1.1 (release 1.0.1 drew 229.3 mW)
[[goal]]
figure = "power_mw"
max = 175

# COVERAGE
# Default arms of state machines whose codes are not all used, and waits that the processing order never makes.
[[coverage.exclude]]
module = "gre_lane"
text = ["default: begin"]
reason = "the processing sequence has six states in three bits, and no input leads to an unused code"

[[coverage.exclude]]
module = "gre_march_engine"
text = ["default: begin"]
reason = "the March engine has six states in three bits, and no input leads to an unused code"

[[coverage.exclude]]
module = "gre_march_engine"
text = ["captured[i] != {DATA_BITS{expect_value}}"]
reason = "a fail needs an SRAM that returns wrong data; the SRAM models never do, and a bench may not reach inside the design to force one"

[[coverage.exclude]]
module = "lane_levinson"
text = ["default: begin"]
reason = "the recursion uses all sixteen codes of its four state bits, so no state leads to the default arm"

[[coverage.exclude]]
module = "lane_levinson"
text = ["if (div_grant) begin"]
reason = "the divider is idle whenever the recursion asks: the lag scaling has taken its last quotient before the recursion starts, and the recursion waits for each quotient before it asks again"

[[coverage.exclude]]
module = "lane_predict"
text = ["default: begin"]
reason = "the write-back sequence has six states in three bits, and no input leads to an unused code"

[[coverage.exclude]]
module = "lane_scale"
text = ["default: begin"]
reason = "the reciprocal sequence has three states in two bits and the scaling six in three, and no input leads to an unused code"

[[coverage.exclude]]
module = "lane_scale"
text = ["if (div_grant) begin"]
reason = "the divider is idle whenever the reciprocals ask: the previous bin's recursion has ended before this bin's processing starts, and each reciprocal waits for the one before it"

[[coverage.exclude]]
module = "lane_scale"
text = ["if (lag_limit == 4'd0) begin"]
reason = "a bin whose lag limit is 0 is flagged when it is classified and never reaches the scaling"

[[coverage.exclude]]
module = "top_mbist"
text = ["default: begin"]
reason = "the MBIST sequencer has seven states in three bits, and no input leads to the unused code"
