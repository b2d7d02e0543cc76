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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane holds no reset synchroniser or test bypass, so test_mode has no load inside it; the port keeps the lane's test controls alike with the top's"

# POWER
# The lane bench has no workload run, so its random run of mixed bins stands in for full load.
[power]
workload = "test=random,seed=1"
