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
[[macro]]
name = "gre_lane"
lef = "build/gre_lane/views/gre_lane.lef"
gds = "build/gre_lane/final.gds"
lib = { slow = "build/gre_lane/views/gre_lane_slow_1p08V_125C.lib", typical = "build/gre_lane/views/gre_lane_typ_1p20V_25C.lib", fast = "build/gre_lane/views/gre_lane_fast_1p32V_m40C.lib" }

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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gre_top.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops with scan flops and stitches the nine chains after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["u_regfile.u_port_reset_sync.meta"]
modes = ["func"]
reason = "the register port reset reaches the core half of the handshake as data through two flops and clears it synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through two flops in every clock domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request"]
reason = "level request of the four-phase register handshake, from reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.done"]
reason = "level completion of the register handshake, from clk into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.hold_wr", "u_reg_front.hold_addr", "u_reg_front.hold_wdata"]
reason = "hold registers load only when a request is accepted and stay put until the synchronised completion returns"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.rdata"]
reason = "read data is stable while the completion is high, and is captured only on the synchronised completion"

# POWER
[power]
workload = "test=workload"
