source flow/open.tcl
open_stage final

# Every layer that the routed lane uses is blocked whole, so the top keeps
# its signals off the lane and joins only the TopMetal1 supply pins.
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/views/$::env(DESIGN).lef
