# PIN LOCATION
# A macro's pin lies far from the macro's origin
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [[$iterm getInst] getLocation]
}

# LOCATION CLUSTERS
# Groups of at most size pins, each within span of its first pin in x and y
proc cluster_pins {iterms span size} {
  if {[llength $iterms] == 0} {
    return {}
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {round($span * $unit)}]
  set keyed {}
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    lappend keyed [list $x $y $iterm]
  }
  set columns {}
  set column {}
  foreach entry [lsort -integer -index 0 $keyed] {
    if {[llength $column] > 0 && [lindex $entry 0] - [lindex $column 0 0] > $limit} {
      lappend columns $column
      set column {}
    }
    lappend column $entry
  }
  lappend columns $column
  set groups {}
  foreach column $columns {
    set group {}
    foreach entry [lsort -integer -index 1 $column] {
      if {[llength $group] > 0 && ([lindex $entry 1] - [lindex $group 0 1] > $limit || [llength $group] >= $size)} {
        lappend groups $group
        set group {}
      }
      lappend group $entry
    }
    lappend groups $group
  }
  return [lmap group $groups {lmap entry $group {lindex $entry 2}}]
}

proc centre_of {iterms} {
  set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
