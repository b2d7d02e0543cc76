source flow/open.tcl
open_stage 4_global_place
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# PLACEMENT REPAIR
# Ports get their own buffers first, so that no port drives a whole net.
buffer_ports
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Setup only: hold is repaired once the clock tree is built.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# REBUFFER CHAINS
# Setup repair can string dozens of small buffers in series on a short net and
# then fail on that path. Every rebuffer that drives or is driven by another
# goes, and the second pass may only size, swap and clone.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour != $inst && [string match rebuffer* [$neighbour getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
}
set chained [lsort -unique $chained]
utl::report "rebuffer cells in chains: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
}
global_connect

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins
check_power_grid -net VDD -error_file $::env(OUT_DIR)/reports/place_vdd.rpt
check_power_grid -net VSS -error_file $::env(OUT_DIR)/reports/place_vss.rpt

# TIMING
check_constraints
estimate_parasitics -placement
report_stage_timing 5_place
report_design_area
report_design_area > $::env(OUT_DIR)/reports/5_place.area.rpt
save_stage 5_place
