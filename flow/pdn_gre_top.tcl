set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
source flow/pdn_straps.tcl

# TOP GRID
# Metal1 rails exist where rows do, in the spine, the margins and the
# channel. TopMetal1 stripes run up the die and stop at the lanes.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
# One wider pair runs up the channel between the lanes of each row
set lanes [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] == "gre_lane" ? [$inst getName] : [continue]}}]]
set channel_start [[[$block findInst [lindex $lanes 0]] getBBox] xMax]
set channel_end [[[$block findInst [lindex $lanes 1]] getBBox] xMin]
set channel_width [expr {($channel_end - $channel_start) / double($unit)}]
add_pdn_stripe -grid top -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch [expr {[$die dx] / double($unit)}] \
  -number_of_straps 1 -offset [expr {$channel_start / double($unit) + ($channel_width - 16.0) / 2}] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# SPINE SRAMS
define_pdn_grid -name spine_srams -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} -halo {1.0 1.0}
add_pdn_stripe -grid spine_srams -layer Metal5 -width 1.6 -pitch 15.12 -offset 5.0
add_pdn_connect -grid spine_srams -layers {Metal4 Metal5}
add_pdn_connect -grid spine_srams -layers {Metal5 TopMetal1}

pdngen

# METAL5 STRIPES
# Only a few of the top's TopMetal1 stripes lie under a TopMetal2 strap, so
# Metal5 stripes carry the spine's current east and west to them. Each lies
# over a rail of its own net, whose via stacks to TopMetal1 join it, every
# 30.24 um for each net, and stops 3 um short of the lanes and 16 um short of
# the spine SRAMs, whose pins along one edge take their wires from the tile
# rows beside it.
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round(([[$inst getMaster] getName] == "gre_lane" ? 3.0 : 16.0) * $unit)}]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# The spine's centre lies under the channel's VDD strap, about 600 um from
# the nearest VSS strap on either side, so VSS gets a second stripe in each
# 30.24 um there.
set channel_centre [expr {($channel_start + $channel_end) / 2}]
set vss_columns {}
foreach lane $lanes {
  foreach shape [[[$block findInst $lane] findITerm VSS] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] == "TopMetal1"} {
      lappend vss_columns [expr {([$rect xMin] + [$rect xMax]) / 2}]
    }
  }
}
set centre_west [tcl::mathfunc::max {*}[lmap x $vss_columns {expr {$x < $channel_centre ? $x : [continue]}}]]
set centre_east [tcl::mathfunc::min {*}[lmap x $vss_columns {expr {$x > $channel_centre ? $x : [continue]}}]]

set first_vdd [lindex [lsort -integer -unique [lmap segment [rail_segments $block VDD] {lindex $segment 0}]] 0]
set spread 0
foreach name {VDD VSS VSS} phase {0.0 11.34 26.46} {
  set anchors [stripe_boxes $block $name TopMetal1]
  foreach segment [rail_segments $block $name] {
    lassign $segment y x1 x2
    set position [expr {fmod(($y - $first_vdd) / double($unit) - $phase + 0.01, 30.24)}]
    if {$position < 0 || $position > 0.02} {
      continue
    }
    if {$phase == 26.46} {
      set x1 [expr {max($x1, $centre_west)}]
      set x2 [expr {min($x2, $centre_east)}]
      if {$x2 <= $x1} {
        continue
      }
    }
    incr spread [draw_stripe $block $name Metal5 $x1 $x2 $y 2.0 $keep_out $anchors]
  }
}
utl::report "Metal5 stripes: $spread"

# TOPMETAL2 STRAPS
# The chip's TopMetal2 straps cross the block north to south, five for each
# rail, and the block's straps continue them over the whole die. Each covers
# the lanes' TopMetal1 pins of its net in one column: the lanes of a row are
# mirrored, so the two inner VDD pins share the channel's strap. That leaves
# four VSS columns, and the fifth VSS strap runs along the west edge, where
# it feeds the spine's west end and the mask store.
# A strap is 80 um across, in three fingers of 23 um with 5.5 um between
# them, because TopMetal2 wider than 30 um needs slits. The fingers join in
# a 10 um bar at each end, where the tap is, and in one every 100 um between,
# so that the outer fingers carry current too. Without the bars between, the
# spine's VSS drop rose from 0.98% to 1.14% (route-12's database, own IR map).
set strap_width [expr {round(80.0 * $unit)}]
set finger_width [expr {round(23.0 * $unit)}]
set finger_offsets [list 0 [expr {($strap_width - $finger_width) / 2}] [expr {$strap_width - $finger_width}]]
set tap_length [expr {round(10.0 * $unit)}]
set bar_pitch [expr {round(100.0 * $unit)}]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
foreach name {VDD VSS} {
  set lane_pins($name) {}
  set centres {}
  foreach lane $lanes {
    foreach shape [[[$block findInst $lane] findITerm $name] getGeometries] {
      lassign $shape layer rect
      if {$layer != $top_metal1} {
        continue
      }
      lappend lane_pins($name) [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lappend centres [expr {([$rect xMin] + [$rect xMax]) / 2}]
    }
  }
  set columns {}
  foreach centre [lsort -integer $centres] {
    if {[llength $columns] > 0 && $centre - [lindex $columns end end] < $strap_width} {
      lset columns end [list {*}[lindex $columns end] $centre]
    } else {
      lappend columns [list $centre]
    }
  }
  set straps($name) {}
  foreach column $columns {
    set middle [expr {([lindex $column 0] + [lindex $column end]) / 2}]
    lappend straps($name) [expr {$middle - $strap_width / 2}]
  }
}
lappend straps(VSS) [$die xMin]
set all_straps [lsort -integer [concat $straps(VDD) $straps(VSS)]]
foreach left [lrange $all_straps 0 end-1] right [lrange $all_straps 1 end] {
  if {$right - $left < $strap_width + 10 * $unit} {
    utl::error FLW 34 "TopMetal2 straps at x = [expr {$left / double($unit)}] and [expr {$right / double($unit)}] um overlap"
  }
}

foreach name {VDD VSS} {
  if {[llength $straps($name)] != 5} {
    utl::error FLW 30 "$name has [llength $straps($name)] TopMetal2 straps, not five"
  }
  set swire [supply_wire $block $name]
  set targets [concat $lane_pins($name) [stripe_boxes $block $name TopMetal1]]
  set vias 0
  foreach x1 $straps($name) {
    foreach offset $finger_offsets {
      set finger [list [expr {$x1 + $offset}] [$die yMin] [expr {$x1 + $offset + $finger_width}] [$die yMax]]
      odb::dbSBox_create $swire $top_metal2 {*}$finger STRIPE
      foreach target $targets {
        incr vias [fill_vias $block $name TopVia2EWNS $finger $target]
      }
    }
    set bars [list [$die yMin] [expr {[$die yMax] - $tap_length}]]
    for {set y1 [expr {[$die yMin] + $bar_pitch}]} {$y1 < [$die yMax] - $tap_length - $bar_pitch / 2} {incr y1 $bar_pitch} {
      lappend bars $y1
    }
    foreach y1 $bars {
      odb::dbSBox_create $swire $top_metal2 $x1 $y1 [expr {$x1 + $strap_width}] [expr {$y1 + $tap_length}] STRIPE
    }
  }

  # Every lane pin must lie wholly under a finger
  foreach pin $lane_pins($name) {
    lassign $pin pin_x1 _ pin_x2
    set covered 0
    foreach x1 $straps($name) {
      foreach offset $finger_offsets {
        if {$pin_x1 >= $x1 + $offset && $pin_x2 <= $x1 + $offset + $finger_width} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      utl::error FLW 35 "$name lane pin at x = [expr {$pin_x1 / double($unit)}] um lies outside every TopMetal2 finger"
    }
  }
  utl::report [format "%s: TopMetal2 straps at x = %s um, %d vias to TopMetal1" $name \
    [join [lmap x $straps($name) {format %.1f [expr {($x + $strap_width / 2) / double($unit)}]}] ", "] $vias]
}

# SUPPLY TAPS
# A pin at each end of every TopMetal2 strap, where the chip's strap meets
# the block on the north and south edges.
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach x1 $straps($name) {
    foreach y1 [list [$die yMin] [expr {[$die yMax] - $tap_length}]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal2 $x1 $y1 [expr {$x1 + $strap_width}] [expr {$y1 + $tap_length}]
      $pin setPlacementStatus FIRM
    }
  }
  utl::report "$name: [llength [$bterm getBPins]] supply taps on TopMetal2"
}
