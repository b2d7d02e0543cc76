include = "signoff/gre_lane.limits.toml"
design = "designs/gre_lane.json"

[files]
synth = "build/gre_lane/1_synth.v"
odb = "build/gre_lane/final.odb"
gds = "build/gre_lane/final.gds"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORT BUDGETS
# Every lane port is registered inside the lane and again at the top next to its pins, so a crossing of the spine is
# one cycle, half of it outside the lane.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.571]
output_ns = [0.0, 3.571]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gre_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gre_lane.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops with scan flops and stitches both chains after placement"

# POWER
# The load run is the top's full-load workload bin for bin, with the input always valid and the output always ready.
[power]
workload = "test=load"

# Clock-network power recovery of release 1.1 (release 1.0.1 drew 51.8 mW)
[[goal]]
figure = "power_mw"
max = 40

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
module = "lane_autocorr"
text = ["assign remaining_next = started_next ? (head_valid ? left : remaining)"]
reason = "started is set only in a cycle in which a chirp heads the queue and is not popped. The queue empties only by a pop or a start, and both clear started, so the arm for started with an empty queue is never taken"

[[coverage.exclude]]
module = "lane_levinson"
text = ["default: begin"]
reason = "the recursion has 21 states in five bits, and no input leads to an unused code"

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
