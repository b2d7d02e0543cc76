source flow/corners.tcl
source flow/repair.tcl
source flow/parasitics.tcl
open_corners $::env(ECO_FROM)
rename_instance_like_nets
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
# Names of new cells and nets: a Verilog identifier can't start with a digit,
# so the round's cells take eco_ or eco2_, not the stage's name.
set prefix [string map {8_eco eco} $eco_to]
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

# REBUFFER CHAINS
# The global route stage's setup repair can string dozens of rebuffers in
# series on a side path, which no later sizing recovers. They go now, before
# the session's global route exists, and the nets that merge are routed again
# with the others that change.
if {[remove_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  read_corner_spef $::env(OUT_DIR)/$eco_from.spef
}

# GLOBAL ROUTE
# Resizing crashed in the global router's callback for a design loaded with
# its guides but not routed in the session, so the guides are made first.
source flow/route_resources.tcl
global_route_with_srams -congestion_iterations 50

# SLEW AND LOAD
# Mended first, on the extracted parasitics, before a repair changes any net.
# repair_design is kept out of this stage, so the last slew and load misses
# are mended one pin at a time: a driver over its load limit gets the next
# drive strength, or a buffer beside it that takes all its loads where there
# is no larger cell, and an input with a slow edge gets a buffer at the pin.
set report $::env(OUT_DIR)/reports/$eco_to.limits.rpt
report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
set handle [open $report]
set violators {}
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    lappend violators $name
  }
}
close $handle
set mended 0
set buffered {}
foreach name [lsort -unique [string map {\\ ""} $violators]] {
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    utl::error FLW 6 "limit report names $name, which is not a pin"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set bigger ""
  if {[$iterm isOutputSignal]} {
    set master [[$inst getMaster] getName]
    regexp {^(.*_)([0-9]+)$} $master -> stem drive
    foreach candidate [list [expr {$drive * 2}] [expr {$drive * 4}]] {
      if {[[ord::get_db] findMaster $stem$candidate] != "NULL"} {
        set bigger $stem$candidate
        break
      }
    }
  }
  if {$bigger == ""} {
    lappend buffered $name
  } else {
    replace_cell [get_cells [$inst getName]] $bigger
    incr mended
  }
}

# A resized cell leaves its nets' estimates out of date, and the next repair
# or buffer refuses to start (EST-0104). Its wires are unchanged, so the
# estimates and the SPEF are read again before the buffers go in.
if {$mended > 0} {
  estimate_parasitics -placement
  read_corner_spef $::env(OUT_DIR)/$eco_from.spef
}
foreach name $buffered {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$iterm isOutputSignal]} {
    # No larger cell: a buffer beside the driver takes all its loads.
    insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] -location [list $x $y] \
      -buffer_name ${prefix}_driver_buffer_$mended -net_name ${prefix}_driver_net_$mended
    utl::report "no larger cell than [[[$iterm getInst] getMaster] getName] for $name: buffered"
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] -load_pins [list $name] \
      -location [list $x $y] -buffer_name ${prefix}_pin_buffer_$mended -net_name ${prefix}_pin_net_$mended
  }
  incr mended
}
utl::report "slew and load violators mended: $mended of [llength [lsort -unique $violators]]"

# REPAIRS
# Setup by sizing only, then hold with the scan enable released as in the
# earlier stages. A buffer that repair_design put on the lane's reset tree
# here was sized for the estimate of its new net, drove 190 fF once routed
# and cost 0.8 ns of recovery, so repair_design stays with the global route
# stage, which repairs slew and load with margin.
# USEFUL SKEW
# As at the clock tree stage, judged on the extracted parasitics before any
# repair: the sizing below reads its own changes on estimates, and route-15's
# lane read setup met after it and 0.10 ns short once extracted again.
source flow/locations.tcl
source flow/clock_network.tcl
delay_capture_clocks 0.05 sg13g2_dlygate4sd1_1 0.25 200 ${prefix}_skew

# USEFUL SKEW WITHIN THE INSERTION LIMIT
# A delay cell whose registers' clock would arrive later than the level's
# insertion limit less a margin, at the slow corner, becomes a buf_1 and then
# a buf_2, which delay less, and is taken out if its registers' clock is still
# late; they are then left to the sizing below. The limits are the
# specification's: 2.5 ns in a lane alone, 4.5 ns from the top's pin.
# Route-20's lane stacked a third round's cell behind a second round's, and
# its own clock-tree script read 2.695 ns at u_forward.record_weight; the
# arrivals read here on the round's extraction matched the script's within
# 1 ps. Taken out there, they left -0.119 ns to sizing, and buffering on the
# routed database stops on the global routes (RSZ-0074).
set skew_limit [dict get {gre_lane 2.45 gre_top 4.40} $::env(DESIGN)]
proc skew_cell_latest {inst} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction == input"] {
    # The registers take the rising edge; the falling edge's arrival counts
    # half a period more.
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
set skew_cells {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}_skew_* [$inst getName]]} {
    lappend skew_cells $inst
  }
}
set skew_lighter 0
set skew_removed {}
foreach inst $skew_cells {
  set latest [skew_cell_latest $inst]
  if {$latest <= $skew_limit} {
    continue
  }
  set first $latest
  foreach lighter {sg13g2_buf_1 sg13g2_buf_2} {
    replace_cell [get_cells [$inst getName]] $lighter
    set latest [skew_cell_latest $inst]
    if {$latest <= $skew_limit} {
      break
    }
  }
  if {$latest <= $skew_limit} {
    utl::report [format "useful skew: %s is now %s, its registers' clock at %.3f ns, not %.3f ns, within %.2f ns" \
      [$inst getName] [[$inst getMaster] getName] $latest $first $skew_limit]
    incr skew_lighter
  } else {
    lappend skew_removed [list $inst $first]
  }
}
foreach item $skew_removed {
  lassign $item inst latest
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] != $inst} {
      lappend loads $iterm
    }
  }
  utl::report [format "useful skew: %s taken out, its %d registers' clock at %.3f ns over %.2f ns" \
    [$inst getName] [llength $loads] $latest $skew_limit]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
if {[llength $skew_removed] > 0} {
  estimate_parasitics -placement
  read_corner_spef $::env(OUT_DIR)/$eco_from.spef
}
utl::report "useful skew cells over the insertion limit: [expr {$skew_lighter + [llength $skew_removed]}], made lighter: $skew_lighter, taken out: [llength $skew_removed]"

# SPARE FLOPS' CLOCK
# The spare flops form ungated groups of their own, and the clock network
# pads the root of each ungated group with a delay cell to match the gated
# branches. Route-21's lane clocked its spares at up to 2.541 ns, through that
# pad and a buf_2 leaf that drives two flops of neighbouring groups, over the
# 2.5 ns insertion limit, where its functional registers ended by 2.465 ns.
# The spares launch and capture only their scan paths, whose hold the repair
# below answers. A clock delay cell whose sinks are all spare flops, any of
# them over the limit less the margin, becomes a buf_1, and is taken out if
# they are still late.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc spare_sinks_latest {inst} {
  set latest 0.0
  foreach iterm [clock_sinks [[$inst findITerm X] getNet]] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
set spare_pads {}
foreach inst [$block getInsts] {
  if {![string match clk_* [$inst getName]] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [clock_sinks [[$inst findITerm X] getNet]]
  set spare_only [expr {[llength $sinks] > 0}]
  foreach iterm $sinks {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      set spare_only 0
    }
  }
  if {$spare_only} {
    lappend spare_pads $inst
  }
}
set pads_lighter 0
set pads_removed 0
foreach inst $spare_pads {
  set first [spare_sinks_latest $inst]
  if {$first <= $skew_limit} {
    continue
  }
  set master [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] sg13g2_buf_1
  set latest [spare_sinks_latest $inst]
  if {$latest <= $skew_limit} {
    utl::report [format "spare clock: %s (%s) is now sg13g2_buf_1, its spare flops' clock at %.3f ns, not %.3f ns" \
      [$inst getName] $master $latest $first]
    incr pads_lighter
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] != $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  utl::report [format "spare clock: %s (%s) taken out, its spare flops' clock at %.3f ns as a buf_1" [$inst getName] \
    $master $latest]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr pads_removed
}
if {$pads_removed > 0} {
  estimate_parasitics -placement
  read_corner_spef $::env(OUT_DIR)/$eco_from.spef
}
utl::report "clock delay cells of spare flops only: [llength $spare_pads], made buf_1: $pads_lighter, taken out: $pads_removed"
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffering -skip_buffer_removal

# LOADS TAKEN OFF WEAK DRIVERS
# Sizing stops where a cell on the worst paths has no larger drive in the
# library (o21ai_1, xnor2_1, nand3_1), and repair_timing's own buffering stops
# on the routed database's global routes (RSZ-0074). Route-21's lane ended its
# fourth round at -0.034 ns on estimates at u_forward.record_weight, whose
# useful skew the insertion limit had taken, through an o21ai_1 at 0.70 ns of
# slew and an xnor2_1 at 0.65 ns. On each failing path, a driver without a
# larger drive whose output slews over 0.3 ns keeps only its loads on paths
# within 0.2 ns of the path's slack; the others move behind a buf_2 placed at
# their centre. Sizing then runs again.
proc larger_drive {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
    return ""
  }
  foreach candidate [list [expr {$drive * 2}] [expr {$drive * 4}]] {
    if {[[ord::get_db] findMaster $stem$candidate] != "NULL"} {
      return $stem$candidate
    }
  }
  return ""
}
proc isolate_loads {prefix path_limit} {
  # A new search frees the paths of the last one, so the stages are named first
  set stages {}
  foreach path [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0 \
                  -sort_by_slack] {
    set slack [get_property $path slack]
    set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
      lappend stages [list [lindex $pins $i] [lindex $pins [expr {$i + 1}]] $slack]
    }
  }
  set seen [dict create]
  set added 0
  foreach stage $stages {
    lassign $stage driver_name next_name slack
    if {[dict exists $seen $driver_name]} {
      continue
    }
    dict set seen $driver_name 1
    set driver [get_pins $driver_name]
    if {[get_property $driver direction] != "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $driver]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] || [string match spare_* [$inst getName]] || [$inst isDoNotTouch] ||
        [larger_drive $master] != "" || [get_property $driver slew_max] <= 0.3} {
      continue
    }
    set net [$iterm getNet]
    set others {}
    set other_iterms {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {[get_full_name $pin] == $next_name} {
        continue
      }
      if {[get_property $pin slack_max] > $slack + 0.2} {
        lappend others [get_full_name $pin]
        lappend other_iterms [sta::sta_to_db_pin $pin]
      }
    }
    if {[llength $others] == 0} {
      continue
    }
    set load_count [llength $others]
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {[get_full_name $pin] ni $others} {
        incr load_count
      }
    }
    set slew [get_property $driver slew_max]
    lassign [centre_of $other_iterms] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -load_pins $others \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_isolate_$added -net_name ${prefix}_isolate_net_$added
    utl::report [format "weak driver %s (%s, %.3f ns slew): %d of %d loads behind %s_isolate_%d" [$inst getName] $master \
      $slew [llength $others] $load_count $prefix $added]
    incr added
  }
  return $added
}
if {[sta::worst_slack_cmd max] < 0} {
  set isolated [isolate_loads $prefix 50]
  utl::report "weak drivers with loads taken off: $isolated"
  if {$isolated > 0} {
    repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffering -skip_buffer_removal
  }
}

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.02
set_case_analysis 0 [get_ports scan_en]

# HOLD AT THE PIN
# repair_timing -hold left endpoints short of hold without a buffer, where
# setup had 0.9 ns and more to spare (RSZ-0064; the first two-round run: a
# lane's out_data into the port's beat register, and the MBIST fail flags).
# Each such endpoint gets delay cells at its pin, one at a time, while its
# hold slack is negative and its setup slack stays above 0.3 ns.
unset_case_analysis [get_ports scan_en]
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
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
      -location [list $x $y] -buffer_name ${prefix}_hold_cell_$hold_cells -net_name ${prefix}_hold_net_$hold_cells
    incr hold_cells
  }
}
set_case_analysis 0 [get_ports scan_en]
utl::report "hold endpoints left by the repair: [llength $hold_ends], delay cells at their pins: $hold_cells"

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

# FAR USEFUL-SKEW CELLS
# Buffered after legalization, and the buffers legalized with every other
# cell held in place.
set far_buffers [buffer_far_skew_cells ${prefix}_skew 45]
if {[llength $far_buffers] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $far_buffers && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  remove_decap_under $far_buffers
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  lappend changed_cells {*}$far_buffers
}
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
