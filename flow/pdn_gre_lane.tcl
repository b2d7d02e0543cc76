# LANE GRID
# The TopMetal1 stripes are the lane's supply pins, which the top reaches
# from its TopMetal2 straps.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# SRAM GRID
# The banks' supply pins run upright on Metal4, so Metal5 stripes cross them.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -halo {1.0 1.0}
add_pdn_stripe -grid banks -layer Metal5 -width 1.6 -pitch 15.12 -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# PORT CLEARANCE
# Where a TopMetal1 stripe crosses the ports, the bottom row's via stack from
# the rail lands on their Metal4 pins. Those stacks are taken out, as the
# rail is fed from its other stripes.
set block [ord::get_db_block]
set clearance [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}
set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set centres {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        if {[$sbox xMin] < $x2 && [$sbox xMax] > $x1 && [$sbox yMin] < $y2 && [$sbox yMax] > $y1} {
          dict set centres "[expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]" 1
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set centre "[expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]"
      if {[dict exists $centres $centre] && ([$sbox isVia] || [[$sbox getTechLayer] getName] != "Metal1")} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
utl::report "supply shapes removed at the ports: $removed"
