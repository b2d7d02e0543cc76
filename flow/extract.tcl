source flow/corners.tcl
source flow/parasitics.tcl
open_corners $::env(ECO_FROM)
rename_instance_like_nets

# PARASITICS OF THE ROUTED DESIGN
# In a session of its own, because extraction drops the router's patches and
# leaves wires that the detailed router then refuses. The ECO round that reads
# this SPEF opens the same database and renames its nets the same way.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(OUT_DIR)/$::env(ECO_FROM).spef
