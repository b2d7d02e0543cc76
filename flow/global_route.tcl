source flow/corners.tcl
source flow/repair.tcl
open_corners 6_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source flow/route_resources.tcl

# SRAM EDGES
# Over an SRAM, Metal4 holds the SRAM's upright supply pins and Metal5 the
# macro grid's straps, one of them along the SRAM's pin edge. The global
# router counted both layers in the tile row on that edge and ran nets along
# Metal5 over the SRAM there, in and out by Metal4; the detailed router could
# then only cross the edge strap or the supply pins with them (route-7 and
# route-8 tops: 12 and 19 shorts left after 48 passes, all on the south
# SRAMs' edges). At the top, Metal4 and Metal5 are obstructed over a band of
# each SRAM along its pin edge, so no signal is routed there. On route-8's
# tree database the detailed route then ended clean after 11 passes (24
# minutes, against 2 h 20 min and 19 shorts without).
if {$::env(DESIGN) == "gre_top"} {
  set band [expr {round(8.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set edge_bands 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    # The pin edge is the one nearer to the SRAM's signal pins
    set box [$inst getBBox]
    set pin_y [lindex [[$inst findITerm A_CLK] getAvgXY] 2]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y0 [$box yMin]
      set y1 [expr {[$box yMin] + $band}]
    } else {
      set y0 [expr {[$box yMax] - $band}]
      set y1 [$box yMax]
    }
    foreach layer {Metal4 Metal5} {
      odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
      incr edge_bands
    }
  }
  utl::report "SRAM edge bands obstructed on Metal4 and Metal5: $edge_bands"
}

# REGISTERS FAR FROM THEIR LOADS
# The top's tile-buffer select (u_dealer.select_tag[9]) sits with the dealer
# at x = 918 um, and its loads in the four ports from x = 1,787 to 3,456 um.
# Timing-driven global placement gave it a tree of buf_1 and buf_2 on wires
# up to 1,300 um long, and the register's sdfrbpq_1 drove the first 870 um
# itself: 1.28 ns from the clock pin to Q at 1.37 ns of slew, and 3.1 ns to
# the last buffer (route-20 after its first detailed route, -0.500 ns). The
# global route's estimates read the path as met, so the repairs left it.
# Moving the register to its loads clocked it 1.0 ns late (route-20's trial).
# Here each register that BUFFER_FAR_LOADS names, whose output net spans over
# 300 um, gets a buf_8 beside it that drives the net, and each buffer of its
# fanout tree that drives a net over 300 um long becomes a buf_8. This is done
# ahead of the first global route and its repairs, which then see them.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
         [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found $inst {*}[tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
if {[info exists ::env(BUFFER_FAR_LOADS)]} {
  source flow/locations.tcl
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(BUFFER_FAR_LOADS) {
      if {[string match $pattern [$inst getName]] && [$inst findITerm Q] != "NULL"} {
        lappend registers $inst
        break
      }
    }
  }
  set added 0
  set resized 0
  foreach inst $registers {
    set net [[$inst findITerm Q] getNet]
    set tree [tree_buffers $net]
    set span [net_span $net]
    if {$span > 300} {
      lassign [pin_xy [$inst findITerm Q]] qx qy
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
        -location [list [ord::dbu_to_microns $qx] [ord::dbu_to_microns $qy]] \
        -buffer_name far_load_buffer_$added -net_name far_load_net_$added
      utl::report [format "%s: its output net spans %.0f um, and far_load_buffer_%d beside it drives the net" \
        [$inst getName] $span $added]
      incr added
    }
    foreach buffer $tree {
      set master [[$buffer getMaster] getName]
      set buffer_span [net_span [[$buffer findITerm X] getNet]]
      if {$buffer_span > 300 && $master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        replace_cell [get_cells [$buffer getName]] sg13g2_buf_8
        utl::report [format "%s: %s of %s drives %.0f um, now sg13g2_buf_8" [$inst getName] [$buffer getName] \
          $master $buffer_span]
        incr resized
      }
    }
  }
  utl::report "registers far from their loads: [llength $registers] named, $added buffered, $resized tree buffers resized"
  if {$added + $resized == 0} {
    utl::error FLW 46 "BUFFER_FAR_LOADS ($::env(BUFFER_FAR_LOADS)) finds no net over 300 um"
  }
  detailed_placement
  check_placement -verbose
}

# DIODES AT HARDENED BLOCKS
# A block's abstract has no antenna areas, so the antenna check can't see
# the gates behind its inputs. Each of its inputs, and each gate that it
# drives, gets a diode beside the pin, placed before the wires exist.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set abstract 1
  foreach mterm [$master getMTerms] {
    if {[$mterm getDefaultAntennaModel] != "NULL"} {
      set abstract 0
    }
  }
  if {!$abstract} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend targets [list $net $iterm]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets [list $net $load]
        }
      }
    }
  }
}
set core [$block getCoreArea]
set diodes 0
foreach target $targets {
  lassign $target net iterm
  set box [$iterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master block_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
utl::report "diodes at hardened block pins: $diodes"
if {$diodes > 0} {
  global_connect
  detailed_placement
  check_placement -verbose
}

# GLOBAL ROUTE
# The top's routes keep one Metal3 overflow in the tile row of the mask SRAM's
# pin edge after 50 rounds, at Metal3 reserves of 0.10 and 0.05 alike: two
# address pins share a tile that the SRAM's obstruction fills but for one
# track. The routes may end with overflow, and the detailed router and the
# sign-off routing check judge the wires.
file mkdir $::env(OUT_DIR)/reports
global_route_with_srams -congestion_iterations 50 -congestion_report_file $::env(OUT_DIR)/reports/7_global_route.congestion.rpt -verbose \
  -allow_congestion
estimate_parasitics -global_routing
report_corner_timing 7_global_route_before_repair

# REPAIR ON ROUTED WIRES
# Routed wires load the nets more than the placement estimate did, which
# left slew misses of up to 3.4 ns and undersized drivers on long nets into
# the SRAMs. The repairs run on the first route's parasitics and the whole
# design is routed again after them. The scan enable is released for hold as
# in the tree stage. The last hold misses wait for the extracted parasitics
# of the ECO stage.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
rebuffer_chains
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route_with_srams -congestion_iterations 50 -congestion_report_file $::env(OUT_DIR)/reports/7_global_route.repaired.rpt \
  -allow_congestion

# ANTENNAS
# The diodes go in now, so that the detailed router wires them with the rest.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $::env(OUT_DIR)/reports/7_global_route.antenna.rpt
global_connect
check_placement -verbose
check_supply_pins

# TIMING
estimate_parasitics -global_routing
report_stage_timing 7_global_route
report_corner_timing 7_global_route
report_design_area
save_stage 7_global_route
