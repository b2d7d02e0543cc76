source flow/corners.tcl
source flow/repair.tcl
source flow/parasitics.tcl
open_corners $::env(ECO_FROM)
rename_instance_like_nets
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
# Names of new cells and nets start with the stage's name without its number.
set prefix [string map {8_ ""} $eco_to]
if {![regexp {^[A-Za-z_]} $prefix]} {
  utl::error FLW 11 "ECO stage $eco_to gives no name prefix that Verilog allows"
}
# PARASITICS
# Placement estimates come first and the SPEF over them, so that the repairs
# see the extracted parasitics on every routed net and estimate each net that
# they change. With the SPEF alone, repair_timing took the Liberty wire load
# models for those nets (EST-0027), and route-11's second round read +0.039 ns
# after its repairs and -0.201 ns once extracted.
# The port budgets follow the extracted clock tree, as in the final stage and
# in sign-off, so the SPEF is read ahead of the constraints, and once more
# after them for the loads that they set. Read after them only, the first
# two-round run's second round saw budgets from the unextracted tree and left
# m_axis_tready into a clock gate at -0.225 ns.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_corner_spef $::env(OUT_DIR)/$eco_from.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_thread_count $::env(THREADS)

# EXTRACTED PARASITICS
file mkdir $::env(OUT_DIR)/reports
read_corner_spef $::env(OUT_DIR)/$eco_from.spef
report_corner_timing ${eco_to}_before

# STARTING POINT
# Each cell's master and place, and each net's pins, so that the nets that the
# repairs touch can be found and routed again.
set block [ord::get_db_block]
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# GLOBAL ROUTE
# Resizing crashed in the global router's callback for a design loaded with
# its guides but not routed in the session, so the guides are made first.
source flow/route_resources.tcl
global_route_with_srams -congestion_iterations 50

# LOADS NEAR THE LIMIT
# Sign-off extracts on its own and read route-20's top 0.9 fF over a port
# buffer's 300 fF where the flow's extraction read it within. A driver loaded
# over 95% of its own cell's Liberty limit gets the next drive strength. The
# limits come from the corners' Liberty files; the smallest is 300 fF, so a
# design limit of 285 fF lists every candidate, and each is then judged
# against its own cell's limit. A flat 285 fF rule resized 171 drivers in
# route-20's rerun, most of them buffers with limits of 1.2 to 4.8 pF.
set cell_limits [dict create]
foreach corner [dict values $::corners] {
  set handle [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib]
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell != "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      if {![dict exists $cell_limits $cell] || $value < [dict get $cell_limits $cell]} {
        dict set cell_limits $cell $value
      }
    }
  }
  close $handle
}
if {[dict size $cell_limits] < 50} {
  utl::error FLW 44 "Liberty load limits found for [dict size $cell_limits] cells only"
}
set_max_capacitance 0.285 [current_design]
set report $::env(OUT_DIR)/reports/$eco_to.loads.rpt
report_check_types -max_capacitance -violators -no_line_splits -digits 4 > $report
set handle [open $report]
set resized 0
set candidates 0
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s+-?[0-9.]+\s+(-?[0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name load]} {
    continue
  }
  incr candidates
  set iterm [sta::sta_to_db_pin [get_pins [string map {\\ ""} $name]]]
  if {![$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $cell_limits $master]} {
    continue
  }
  if {$load <= 0.95 * [dict get $cell_limits $master]} {
    continue
  }
  if {[$inst isDoNotTouch] || ![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
    utl::warn FLW 45 "[$inst getName] ($master) carries $load pF, within 5% of its limit, and is not resized"
    continue
  }
  foreach candidate [list [expr {$drive * 2}] [expr {$drive * 4}]] {
    if {[[ord::get_db] findMaster $stem$candidate] != "NULL"} {
      utl::report "[$inst getName] ($master) carries $load pF of [dict get $cell_limits $master]: $stem$candidate"
      replace_cell [get_cells [$inst getName]] $stem$candidate
      incr resized
      break
    }
  }
}
close $handle
utl::report "drivers over 285 fF: $candidates, within 5% of their own limit and resized: $resized"
if {$resized > 0} {
  estimate_parasitics -placement
  read_corner_spef $::env(OUT_DIR)/$eco_from.spef
}

# HOLD AT THE PIN
# Judged on the extracted parasitics alone. repair_timing -hold estimates the
# nets that it weighs, and in route-20's third and fourth top rounds it read
# two SRAM write-data inputs as met (+0.023 ns) where the extraction gave
# -0.054 ns at the fast corner, so it left them. Each endpoint within 0.02 ns
# of a hold miss gets delay cells at its pin, one at a time, while its setup
# slack stays above 0.3 ns.
unset_case_analysis [get_ports scan_en]
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max 0.02 -group_path_count 500 -endpoint_path_count 1] {
  lappend hold_ends [get_full_name [get_property $path endpoint]]
}
set hold_cells 0
foreach name $hold_ends {
  for {set step 0} {$step < 4} {incr step} {
    set pin [get_pins $name]
    # Slacks read in the constraints' unit, ns.
    if {[get_property $pin slack_min] >= 0.02} {
      break
    }
    if {[get_property $pin slack_max] < 0.3} {
      utl::warn FLW 10 "hold at $name: setup slack too small for a delay cell"
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [[$iterm getNet] getName] -load_pins [list $name] \
      -location [list $x $y] -buffer_name ${prefix}_cell_$hold_cells -net_name ${prefix}_net_$hold_cells
    incr hold_cells
  }
}
set_case_analysis 0 [get_ports scan_en]
utl::report "hold endpoints on the extracted parasitics: [llength $hold_ends], delay cells at their pins: $hold_cells"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] != [[$inst getMaster] getName]} {
    lappend changed_cells $name
  } elseif {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
  }
}
source flow/decap.tcl
remove_decap_under $changed_cells
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $before_cells $name] 2]
  }
}
check_placement -verbose

utl::report "cells added or resized: [llength $changed_cells]"

# WIRES OF CHANGED NETS
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    continue
  }
  lassign [dict get $before_cells $name] master location
  if {$master != [[$inst getMaster] getName] || $location != [$inst getLocation]} {
    lappend moved $inst
  }
}
set rerouted [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] != [net_pins $net]} {
    dict set rerouted $name $net
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
# NETS IN VIOLATION
# The nets that the previous detailed route left in violation are routed
# again too. A report written before the nets were renamed names a renamed
# net by its old name.
set handle [open $::env(OUT_DIR)/reports/$eco_from.drc.rpt]
set listed [regexp -all -inline {net:(\S+)} [read $handle]]
close $handle
foreach {match name} $listed {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net == "NULL" && [$block findInst [string map {\\ ""} $name]] != "NULL"} {
    set net [$block findNet "[string map {\\ ""} $name]_net"]
  }
  if {$net == "NULL"} {
    utl::error FLW 8 "the route's violation report names $name, which is not a net"
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set rerouted [$net getName] $net
  }
}
utl::report "nets in violation after the detailed route: [llength [lsort -unique [lmap {match name} $listed {set name}]]]"

dict for {name net} $rerouted {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "cells moved: [llength $moved], nets to route again: [dict size $rerouted]"
global_connect

# GLOBAL ROUTE
# An incremental global route here left diagonal guides that the detailed
# router refuses (DRT-1010), so the guides are made again for every net with
# the settings of the global route stage. Wired nets keep their wires. At the
# top one net kept an overflow of one track in a cell without capacity after
# 50 rounds (route-7), so what is left is reported and goes to the detailed
# router.
apply_route_resources

# SRAM EDGES
# Metal4 is blocked over an SRAM, and the macro grid's Metal5 straps run along
# it, so a net on Metal5 over an SRAM cannot leave it across its top or bottom
# edge. The global router sees Metal4 in the tile row that straddles the edge,
# where only a strip of the row lies beyond the SRAM, and routed nets along
# Metal5 in that row and out through the strip. The route-7 top's last eight
# violations were such nets, jogging on Metal5 across the strap on the edge.
# At the top, Metal5 in those tile rows over each SRAM gets no capacity.
if {$::env(DESIGN) == "gre_top"} {
  set grid [$block getGCellGrid]
  if {$grid == "NULL"} {
    utl::error FLW 9 "the routed database has no global routing grid"
  }
  set rows [lsort -integer [$grid getGridY]]
  set sealed 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach edge [list [$box yMin] [$box yMax]] {
      set low [lindex $rows 0]
      foreach row $rows {
        if {$row <= $edge} {
          set low $row
        }
      }
      set high [lindex $rows [expr {[lsearch -exact $rows $low] + 1}]]
      if {$high == "" || $high == $edge || $low == $edge} {
        continue
      }
      set_global_routing_region_adjustment \
        [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {$low + 10}]] \
              [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [expr {$high - 10}]]] \
        -layer Metal5 -adjustment 1.0
      incr sealed
    }
  }
  utl::report "SRAM edge tile rows without Metal5 capacity: $sealed"
}

global_route_with_srams -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $::env(OUT_DIR)/reports/$eco_to.congestion.rpt

# DETAILED ROUTE
set route_options [list -output_drc $::env(OUT_DIR)/reports/$eco_to.drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] > 0 && $rounds < 5} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  global_connect
  # repair_antennas routes the nets it changed again and marks their guides
  # as congested where the global route has overflow, and the detailed
  # router refuses such guides (DRT-0352, route-7 top, after 1 h 50 min of
  # detailed routing). A global route that allows the overflow marks them
  # again without it.
  apply_route_resources
  global_route_with_srams -congestion_iterations 10 -allow_congestion
  detailed_route {*}$route_options
  incr rounds
}
utl::report "antenna rounds after the ECO route: $rounds"
check_antennas -report_file $::env(OUT_DIR)/reports/$eco_to.antenna.rpt
# SPARES HELD
# Antenna repair and the router's legalization may leave a spare cell PLACED
# (route-20's top: spare_g037_sdfrbpq_1_0, whose scan input took a diode).
# The spares keep FIRM status, so that no later round moves or resizes them.
set spares_restored 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] != "FIRM"} {
    $inst setPlacementStatus FIRM
    incr spares_restored
  }
}
utl::report "spare cells given FIRM status again: $spares_restored"
save_stage $eco_to
