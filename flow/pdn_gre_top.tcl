set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($unit)}]
set die_height [expr {[$die dy] / double($unit)}]

# TOP GRID
# Metal1 rails exist where rows do, in the spine. TopMetal1 straps run up
# the die and stop at the lanes, whose own TopMetal1 stripes are their supply
# pins. TopMetal2 straps cross the whole die in pairs from the south margin
# to the north margin, and their ends on the west and east edges are the
# block's supply pins.
set strap_width 12.0
set strap_spacing 5.0
set edge_offset 8.0
set pairs [expr {round(($die_height - 2 * $edge_offset - 2 * $strap_width - $strap_spacing) / 48.0)}]
set strap_pitch [expr {floor(100 * ($die_height - 2 * $edge_offset - 2 * $strap_width - $strap_spacing) / $pairs) / 100.0}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $edge_offset -extend_to_boundary
# One wider pair runs up the channel between the lanes of each row
set lanes [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] == "gre_lane" ? [$inst getName] : [continue]}}]]
set channel_start [[[$block findInst [lindex $lanes 0]] getBBox] xMax]
set channel_end [[[$block findInst [lindex $lanes 1]] getBBox] xMin]
set channel_width [expr {($channel_end - $channel_start) / double($unit)}]
add_pdn_stripe -grid top -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch $die_width -number_of_straps 1 \
  -offset [expr {$channel_start / double($unit) + ($channel_width - 16.0) / 2}] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# LANES
# Only vias join the top's TopMetal2 straps to the lanes' TopMetal1 pins.
define_pdn_grid -name lanes -macro -cells gre_lane
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# SPINE SRAMS
define_pdn_grid -name spine_srams -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} -halo {1.0 1.0}
add_pdn_stripe -grid spine_srams -layer Metal5 -width 1.6 -pitch 15.12 -offset 5.0
add_pdn_connect -grid spine_srams -layers {Metal4 Metal5}
add_pdn_connect -grid spine_srams -layers {Metal5 TopMetal1}

pdngen

# SUPPLY PINS
# A square pin at each end of every TopMetal2 strap, where the integrating
# grid abuts the block on the west and east edges.
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set pin_length [expr {round($strap_width * $unit)}]

foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial

  # The rails' ends at the die edge are no supply pins of the block
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }

  set straps 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] != $top_metal2} {
        continue
      }
      if {[$sbox xMin] != [$die xMin] || [$sbox xMax] != [$die xMax]} {
        utl::error FLW 31 "$name has a TopMetal2 strap that does not cross the die"
      }
      foreach x1 [list [$die xMin] [expr {[$die xMax] - $pin_length}]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_metal2 $x1 [$sbox yMin] [expr {$x1 + $pin_length}] [$sbox yMax]
        $pin setPlacementStatus FIRM
      }
      incr straps
    }
  }
  if {$straps < 40} {
    utl::error FLW 30 "$name has only $straps TopMetal2 straps"
  }
  utl::report "$name: [llength [$bterm getBPins]] supply pins on TopMetal2"
}
