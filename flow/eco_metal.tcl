source flow/corners.tcl
source flow/parasitics.tcl
open_corners start
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
file mkdir $::env(OUT_DIR)/reports
file delete $::env(OUT_DIR)/reports/eco_metal.rpt

# GATES AND NETS THAT A CHANGE MAY USE
proc gate_pins {cell} {
  set master [[ord::get_db] findMaster sg13g2_$cell]
  if {$master == "NULL"} {
    utl::error FLW 36 "no kit cell sg13g2_$cell"
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] == "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] == "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    utl::error FLW 37 "$cell has [llength $inputs] inputs and [llength $outputs] outputs; only a one-input gate cuts into a net"
  }
  return [concat $inputs $outputs]
}

proc is_spare_tie {net} {
  return [regexp {^spare_g[0-9]+_(lo_[0-9]+|hi)$} [$net getName]]
}

proc net_ends {net} {
  set name [$net getName]
  if {[$net getSigType] != "SIGNAL" || [is_spare_tie $net]} {
    utl::error FLW 38 "net $name is a [string tolower [$net getSigType]] net or a spare tie net, which no change may cut"
  }
  set drivers {}
  set loads {}
  set input_ports 0
  set output_ports 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      lappend drivers $bterm
      incr input_ports
    } else {
      lappend loads $bterm
      incr output_ports
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    utl::error FLW 39 "net $name has [llength $drivers] drivers and [llength $loads] loads; a cut needs one of the first and some of the second"
  }
  if {$input_ports > 0 && $output_ports > 0} {
    utl::error FLW 40 "net $name runs from an input port to an output port"
  }
  return [list [lindex $drivers 0] $loads $output_ports]
}

# CHANGE LIST
# One change a line, # starts a comment:
#   inverter_pair NET       two spare inv_2 in series between NET's driver and its loads
#   gate CELL cut NET       one spare of a one-input CELL (inv_2, buf_4) between them
# A net goes by its name in the DEF (u_divider.held\[34\]) or in the Verilog
# netlist (\u_divider.held[34]).
set changes {}
set handle [open $::env(ECO_CHANGES)]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    inverter_pair {
      if {[llength $words] != 2} {
        utl::error FLW 30 "$::env(ECO_CHANGES):$number: expected 'inverter_pair NET'"
      }
      set cells {inv_2 inv_2}
      set name [lindex $words 1]
    }
    gate {
      if {[llength $words] != 4 || [lindex $words 2] != "cut"} {
        utl::error FLW 31 "$::env(ECO_CHANGES):$number: expected 'gate CELL cut NET'"
      }
      set cells [list [lindex $words 1]]
      set name [lindex $words 3]
    }
    default {
      utl::error FLW 32 "$::env(ECO_CHANGES):$number: unknown change '[lindex $words 0]'"
    }
  }
  set plain [string map {\\ ""} $name]
  set net [$block findNet $plain]
  if {$net == "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $plain]]
  }
  if {$net == "NULL"} {
    utl::error FLW 33 "$::env(ECO_CHANGES):$number: net $name does not exist"
  }
  foreach cell $cells {
    gate_pins $cell
  }
  net_ends $net
  lappend changes [list $number [$net getName] $cells]
}
close $handle
if {[llength $changes] == 0} {
  utl::error FLW 34 "$::env(ECO_CHANGES) holds no change"
}

# TIMING BEFORE THE CHANGE
# As in the final stage, the SPEF is read ahead of the constraints, whose port
# budgets follow the extracted clock tree, and once more after them. The
# change touches no clock net, so the budgets hold for the result too.
read_corner_spef $::env(OUT_DIR)/start.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_corner_spef $::env(OUT_DIR)/start.spef
report_corner_timing start

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [$iterm getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [get_ports [$bterm getName]]
    }
  }
  return ""
}

proc net_slack {net} {
  set pin [driver_pin $net]
  return [format "setup %.3f ns, hold %.3f ns" [get_property $pin slack_max] [get_property $pin slack_min]]
}

set slack_before [dict create]
foreach change $changes {
  set name [lindex $change 1]
  dict set slack_before $name [net_slack [$block findNet $name]]
}

# SPARE CELLS
# A spare is free while each of its inputs is on a tie net of a spare group
# and its output is open.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net != "NULL"} {
        return 0
      }
    } elseif {$net == "NULL" || ![is_spare_tie $net]} {
      return 0
    }
  }
  return 1
}

proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_centroid {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_centre [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend points [pin_centre [$bterm getBBox]]
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}] [llength $points]]
}

# Distances are Manhattan, from the centroid to the spare's centre, in um
proc nearest_spare {cell net} {
  set master_name sg13g2_$cell
  lassign [net_centroid $net] x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_g* [$inst getName]] || [[$inst getMaster] getName] != $master_name || ![is_free $inst]} {
      continue
    }
    lassign [pin_centre [$inst getBBox]] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best == ""} {
    utl::error FLW 35 "no free spare $cell is left for net [$net getName]"
  }
  return [list $best [ord::dbu_to_microns [expr {round($best_distance)}]]]
}

# CUT A NET
# The spare goes between the net's driver and all its loads. The driver keeps
# the net and the loads move to a new one, so a register keeps its output
# net's name. Where the net reaches an output port, the port keeps it and the
# driver moves instead.
proc cut_net {net cell} {
  set block [ord::get_db_block]
  lassign [gate_pins $cell] input output
  lassign [net_ends $net] driver loads output_ports
  set name [$net getName]
  lassign [nearest_spare $cell $net] spare distance
  set spare_name [$spare getName]
  set points [lindex [net_centroid $net] 2]

  # Untie
  set ties {}
  set inst_protected [$spare isDoNotTouch]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      dict set ties [$tie getName] $tie
      set net_protected [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch $net_protected
    }
  }

  # Connect
  set spare_in [$spare findITerm $input]
  set spare_out [$spare findITerm $output]
  if {$output_ports == 0} {
    set new_net [odb::dbNet_create $block ${spare_name}_out]
    foreach load $loads {
      $load connect $new_net
    }
    $spare_in connect $net
    $spare_out connect $new_net
    set load_side $new_net
  } else {
    set new_net [odb::dbNet_create $block ${spare_name}_in]
    $driver connect $new_net
    $spare_in connect $new_net
    $spare_out connect $net
    set load_side $net
  }
  $spare setDoNotTouch $inst_protected

  utl::report [format "%s: spare %s taken, %.2f um from the centroid of the net's %d pins, untied from %s" \
    $name $spare_name $distance $points [join [dict keys $ties] ", "]]
  lappend ::spares_taken [list $spare_name $cell $name $distance]
  foreach touched [concat [list $net $new_net] [dict values $ties]] {
    dict set ::touched [$touched getName] $touched
  }
  return $load_side
}

# EDITS
# Every cell, decap and fill stays where it is. Only the touched nets lose
# their wires and are routed again, on the same resources as the route stage.
source flow/route_resources.tcl
global_route_with_srams -start_incremental
set spares_taken {}
set touched [dict create]
foreach change $changes {
  lassign $change number name cells
  set net [$block findNet $name]
  foreach cell $cells {
    set net [cut_net $net $cell]
  }
}
dict for {name net} $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route_with_srams -end_incremental -allow_congestion \
  -congestion_report_file $::env(OUT_DIR)/reports/eco_metal.congestion.rpt

# DETAILED ROUTE
set drc_report $::env(OUT_DIR)/reports/eco_metal.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if {![file exists $drc_report]} {
  utl::error FLW 41 "the detailed router wrote no violation report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations > 0} {
  utl::error FLW 42 "the detailed route ended with $violations violations (see $drc_report)"
}

# Antenna diodes are cells, which a metal-only change cannot add
set antenna_nets [check_antennas -report_file $::env(OUT_DIR)/reports/eco_metal.antenna.rpt]
if {$antenna_nets > 0} {
  utl::error FLW 43 "$antenna_nets nets break the antenna rule after the ECO route"
}
check_placement -verbose

# DATABASE AND NETLIST
# Written ahead of extraction, which drops the router's patches.
write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog $::env(OUT_DIR)/final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(OUT_DIR)/final.spef

# TIMING
read_corner_spef $::env(OUT_DIR)/final.spef
report_stage_timing final
report_corner_timing final
set report $::env(OUT_DIR)/reports/final.clock.rpt
report_clock_skew > $report
report_clock_latency >> $report
report_design_area
write_sdc -no_timestamp $::env(OUT_DIR)/final.sdc

# ECO REPORT
set handle [open $::env(OUT_DIR)/reports/eco_metal.rpt w]
puts $handle "change list: $::env(ECO_CHANGES)"
puts $handle "spare cell                       kind       net                                          distance_um"
foreach taken $spares_taken {
  lassign $taken spare_name cell name distance
  puts $handle [format "%-32s %-10s %-44s %8.2f" $spare_name $cell $name $distance]
}
puts $handle "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $handle "  $name"
}
foreach change $changes {
  set name [lindex $change 1]
  set line "$name before: [dict get $slack_before $name]; after: [net_slack [$block findNet $name]]"
  puts $handle $line
  utl::report $line
}
close $handle
utl::report "spares taken: [llength $spares_taken], nets rerouted: [dict size $touched] ([join [lsort [dict keys $touched]] {, }])"
