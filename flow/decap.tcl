# DECOUPLING CAPACITANCE
# Decap goes in once, ahead of the first detailed route, where the Metal1
# next to it is still free. Each gap between cells keeps a reserve of free
# sites on its west side for what later stages add (antenna diodes, hold and
# useful-skew cells, buffers), and one free site between a decap and the next
# cell. A later round that still lands a cell on decap removes that decap by
# name (remove_decap_under).
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}

proc decap_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
  }
  return $rows
}

# Occupied x spans in each row, by row origin
proc occupied_spans {} {
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc insert_decap_with_reserve {reserve_sites} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSpacing]
  set spans [occupied_spans]
  set masters [lmap name $::decap_masters {[ord::get_db] findMaster $name}]
  set count 0
  set area 0
  dict for {y segments} [decap_rows] {
    set taken [expr {[dict exists $spans $y] ? [lsort -integer -index 0 [dict get $spans $y]] : {}}]
    foreach segment $segments {
      lassign $segment row_min row_max row

      # Gaps of the row segment between placed cells
      set gaps {}
      set cursor $row_min
      foreach span $taken {
        lassign $span x_min x_max
        if {$x_max <= $row_min || $x_min >= $row_max} {
          continue
        }
        if {$x_min > $cursor} {
          lappend gaps [list $cursor $x_min]
        }
        set cursor [expr {max($cursor, $x_max)}]
      }
      if {$cursor < $row_max} {
        lappend gaps [list $cursor $row_max]
      }

      foreach gap $gaps {
        lassign $gap gap_min gap_max
        set x [expr {$gap_min + ($reserve_sites + 1) * $site}]
        set end [expr {$gap_max - $site}]
        foreach master $masters {
          while {$x + [$master getWidth] <= $end} {
            set inst [odb::dbInst_create $block $master decap_$count]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
            incr count
          }
        }
      }
    }
  }
  global_connect
  set unit [$block getDbUnitsPerMicron]
  utl::report [format "decap cells: %d, %.1f um2, reserve of %d sites in each gap" $count \
    [expr {$area / double($unit * $unit)}] $reserve_sites]
  return $count
}

# Decap under the given cells, with a site either side, goes
proc remove_decap_under {names} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSpacing]
  set decaps [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend decaps [$box yMin] $inst
    }
  }
  set removed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - $site}]
    set x_max [expr {[$box xMax] + $site}]
    foreach y [dict keys $decaps] {
      if {$y < [$box yMin] - [$box getDY] || $y > [$box yMax]} {
        continue
      }
      set kept {}
      foreach decap [dict get $decaps $y] {
        set decap_box [$decap getBBox]
        if {[$decap_box xMax] > $x_min && [$decap_box xMin] < $x_max &&
            [$decap_box yMax] > [$box yMin] && [$decap_box yMin] < [$box yMax]} {
          odb::dbInst_destroy $decap
          incr removed
        } else {
          lappend kept $decap
        }
      }
      dict set decaps $y $kept
    }
  }
  utl::report "decap cells removed under new cells: $removed"
  return $removed
}
