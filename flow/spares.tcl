# SPARE CELL GROUPS
# Groups of spare gates and flops for metal-only changes, created on the
# level's own grid and fixed before global placement. Logic inputs and the
# flops' data pins are tied low, at most eight pins to a tie cell, and the
# flops' resets are tied high. The flops are ordinary sinks of the clock
# network and are stitched into the scan chains later, so that a change needs
# only their D and Q. Names start with spare_ and nothing else uses that
# prefix.

# Rows of a group, bottom first. Single cells of a kind sit near the middle.
set spare_rows {
  {sdfrbpq_1 tielo nand2_2 inv_2}
  {nor2_2 a21oi_1 mux2_2 buf_4 o21ai_1 tiehi}
  {inv_2 nand2_2 tielo nor2_2 tielo sdfrbpq_1}
}
set spare_gap_sites 2

proc spare_master {cell} {
  set master [[ord::get_db] findMaster sg13g2_$cell]
  if {$master == "NULL"} {
    utl::error FLW 80 "spare cells: no master sg13g2_$cell"
  }
  return $master
}

# Width of a row of the group in sites, with the placement padding between cells
proc spare_row_sites {cells site_width} {
  set sites 0
  foreach cell $cells {
    incr sites [expr {[[spare_master $cell] getWidth] / $site_width + $::spare_gap_sites}]
  }
  return [expr {$sites + $::spare_gap_sites}]
}

# ROW SEGMENTS
# A group needs as many stacked segments as it has rows, each holding the
# group's x span.
proc spare_segments {} {
  set segments [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] $row]
  }
  return $segments
}

proc spare_row_at {segments y x_min x_max} {
  if {![dict exists $segments $y]} {
    return "NULL"
  }
  foreach segment [dict get $segments $y] {
    lassign $segment row_x_min row_x_max row
    if {$row_x_min <= $x_min && $x_max <= $row_x_max} {
      return $row
    }
  }
  return "NULL"
}

# The nearest place to (x, y), in database units, where every row of the
# group fits, searched outwards row by row and then along the rows.
proc spare_site {segments x y width height_rows site_width row_height} {
  set bases {}
  foreach base [dict keys $segments] {
    lappend bases [list [expr {abs($base + $height_rows * $row_height / 2 - $y)}] $base]
  }
  set best ""
  set best_cost 0
  foreach item [lsort -integer -index 0 $bases] {
    lassign $item dy base
    if {$best ne "" && $dy > $best_cost} {
      break
    }
    foreach shift {0 1 -1 2 -2 4 -4 8 -8 16 -16 32 -32 64 -64} {
      set x_min [expr {(($x - $width / 2) / $site_width + $shift * 10) * $site_width}]
      set x_max [expr {$x_min + $width}]
      set rows {}
      for {set index 0} {$index < $height_rows} {incr index} {
        set row [spare_row_at $segments [expr {$base + $index * $row_height}] $x_min $x_max]
        if {$row == "NULL"} {
          break
        }
        lappend rows $row
      }
      if {[llength $rows] != $height_rows} {
        continue
      }
      set cost [expr {$dy + abs($x_min + $width / 2 - $x)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $x_min $rows]
        set best_cost $cost
      }
      break
    }
  }
  return $best
}

# One group at (x, y), in database units
proc place_spare_group {index x y segments clock_net} {
  set block [ord::get_db_block]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width 0
  foreach cells $::spare_rows {
    set width [expr {max($width, [spare_row_sites $cells $site_width] * $site_width)}]
  }
  set site [spare_site $segments $x $y $width [llength $::spare_rows] $site_width $row_height]
  if {$site eq ""} {
    utl::error FLW 81 "spare group $index finds no rows near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  lassign $site x_min rows
  set group [format "spare_g%03d" $index]

  # CELLS
  set counts [dict create]
  set instances {}
  foreach cells $::spare_rows row $rows {
    set origin [expr {$x_min + $::spare_gap_sites * $site_width}]
    foreach cell $cells {
      set master [spare_master $cell]
      set number [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
      dict set counts $cell [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master ${group}_${cell}_$number]
      $inst setOrient [$row getOrient]
      $inst setLocation $origin [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      lappend instances [list $cell $inst]
      set origin [expr {$origin + [$master getWidth] + $::spare_gap_sites * $site_width}]
    }
  }

  # TIES
  set low_pins {}
  set high_pins {}
  set low_cells {}
  set high_cell ""
  foreach item $instances {
    lassign $item cell inst
    switch -- $cell {
      tielo { lappend low_cells $inst }
      tiehi { set high_cell $inst }
      sdfrbpq_1 {
        [$inst findITerm CLK] connect $clock_net
        lappend low_pins [$inst findITerm D]
        lappend high_pins [$inst findITerm RESET_B]
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend low_pins $iterm
          }
        }
      }
    }
  }
  if {[llength $low_pins] > 8 * [llength $low_cells]} {
    utl::error FLW 82 "spare group $index: [llength $low_pins] tied pins for [llength $low_cells] tie cells"
  }
  set per_cell [expr {int(ceil([llength $low_pins] / double([llength $low_cells])))}]
  foreach tie $low_cells {
    set number [lsearch -exact $low_cells $tie]
    set net [odb::dbNet_create $block ${group}_lo_$number]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins [expr {$number * $per_cell}] [expr {($number + 1) * $per_cell - 1}]] {
      $iterm connect $net
    }
  }
  set net [odb::dbNet_create $block ${group}_hi]
  [$high_cell findITerm L_HI] connect $net
  foreach iterm $high_pins {
    $iterm connect $net
  }
  return [llength $instances]
}

# GRID
# Points come from the level: a lane takes a regular grid over its core, the
# top two lines along the spine with a denser pitch in its centre.
proc spare_points {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set points {}
  if {$::env(DESIGN) eq "gre_lane"} {
    set columns 12
    set lines 4
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ([$core dx] * (2 * $column + 1)) / (2 * $columns)}]
        set y [expr {[$core yMin] + ([$core dy] * (2 * $line + 1)) / (2 * $lines)}]
        lappend points [list $x $y]
      }
    }
    return $points
  }

  # The spine is the band of rows. Its centre is free of SRAMs, and the
  # SRAM rows leave only the middle band between them.
  set ys [lsort -integer [dict keys [spare_segments]]]
  set bottom [lindex $ys 0]
  set top [expr {[lindex $ys end] + [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set unit [$block getDbUnitsPerMicron]
  set lines [list [expr {$bottom + 85 * $unit}] [expr {$top - 85 * $unit}]]
  set middle [expr {($bottom + $top) / 2}]
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match RM_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centre_min [expr {[$core xMin] + [$core dx] / 2 - 500 * $unit}]
  set centre_max [expr {[$core xMin] + [$core dx] / 2 + 500 * $unit}]
  foreach {from to pitch} [list [$core xMin] $centre_min 195 $centre_min $centre_max 110 $centre_max [$core xMax] 195] {
    set count [expr {max(1, int(round(($to - $from) / double($pitch * $unit))))}]
    for {set column 0} {$column < $count} {incr column} {
      set x [expr {$from + (($to - $from) * (2 * $column + 1)) / (2 * $count)}]
      foreach y $lines {
        set blocked 0
        foreach box $srams {
          lassign $box x_min y_min x_max y_max
          if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            set blocked 1
          }
        }
        if {$blocked} {
          set y $middle
        }
        if {[lsearch -exact $points [list $x $y]] < 0} {
          lappend points [list $x $y]
        }
      }
    }
  }
  return $points
}

proc insert_spare_groups {} {
  set block [ord::get_db_block]
  if {$::env(DESIGN) eq "gre_lane"} {
    set clock_net [[[$block findInst $::env(CLOCK_ROOT_GATE)] findITerm GCLK] getNet]
  } else {
    set clock_net [[$block findBTerm clk] getNet]
  }
  set segments [spare_segments]
  set index 0
  set cells 0
  foreach point [spare_points] {
    incr cells [place_spare_group $index {*}$point $segments $clock_net]
    incr index
  }

  # Supplies are joined first, as global_connect leaves dont_touch cells alone.
  # The flops stay free for the clock network and the scan chains.
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_sdfrbpq_1_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  utl::report "spare groups: $index, $cells cells"
  return $index
}
