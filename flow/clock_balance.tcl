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

# LONG CLOCK WIRES
# The tree builder leaves some sinks far from their buffer. Sinks beyond the
# distance get a buffer of their own next to them. Wires between the tree's
# own buffers are left as built.
proc repair_clock_wires {distance cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set limit [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net == "NULL" || [$net getSigType] != "CLOCK"} {
      continue
    }
    lassign [pin_xy [$inst findITerm X]] x0 y0
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] == $inst || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [pin_xy $iterm] x y
      if {abs($x - $x0) + abs($y - $y0) > $limit} {
        lappend far $iterm
      }
    }
    set index 0
    foreach group [cluster_pins $far [expr {$distance / 2.0}] 8] {
      set buffer [odb::dbInst_create $block $master "[$inst getName]_far$index"]
      set far_net [odb::dbNet_create $block "[$net getName]_far$index"]
      $far_net setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $far_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $far_net
      lassign [centre_of $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr index
      incr added
    }
  }
  utl::report "clock buffers added at far loads: $added"
  return $added
}

# FREE-RUNNING REGISTERS
# The tree builder counts a clock gate as a sink, so registers behind a gate
# are clocked later, by the gate and its own tree, than the free-running ones
# beside them. Each leaf net's free-running registers move behind a driver,
# and delay cells go ahead of it until their arrival is within tolerance of
# the gated registers' median. Arrivals are the slow corner's.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set gated 0
  while {$net != "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver == ""} {
      break
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      set gated 1
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    if {$input == "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $gated]
}

proc free_register_lag {port} {
  set gated {}
  set free [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [clock_root $iterm] root behind_gate
    if {$root != $port} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$behind_gate} {
      lappend gated $arrival
    } else {
      dict lappend free [[$iterm getNet] getName] [list $iterm $arrival]
    }
  }
  set gated [lsort -real $gated]
  return [list [lindex $gated [expr {[llength $gated] / 2}]] $free]
}

proc balance_free_registers {port driver_cell delay_cell tolerance rounds} {
  set block [ord::get_db_block]
  set driver_master [[ord::get_db] findMaster $driver_cell]
  set delay_master [[ord::get_db] findMaster $delay_cell]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [free_register_lag $port] median free
    set late 0
    dict for {name loads} $free {
      set arrivals [lmap load $loads {lindex $load 1}]
      set lag [expr {$median - [tcl::mathfunc::max {*}$arrivals]}]
      if {$lag <= $tolerance} {
        continue
      }
      incr late
      set net [$block findNet $name]
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver != "" && [string match *_driver [$driver getName]]} {
        lassign [$driver getLocation] x y
        # A delay cell ahead of the existing driver
        set cell [odb::dbInst_create $block $delay_master "[$driver getName]_delay$round"]
        set input_net [[$driver findITerm A] getNet]
        set middle [odb::dbNet_create $block "[$driver getName]_delay$round"]
        [$driver findITerm A] disconnect
        [$cell findITerm A] connect $input_net
        [$cell findITerm X] connect $middle
        [$driver findITerm A] connect $middle
        $middle setSigType CLOCK
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr added
      } else {
        # A driver for each cluster of the net's free-running registers
        set index 0
        foreach group [cluster_pins [lmap load $loads {lindex $load 0}] 40.0 8] {
          set cell [odb::dbInst_create $block $driver_master "${name}_free${index}_driver"]
          set middle [odb::dbNet_create $block "${name}_free$index"]
          $middle setSigType CLOCK
          foreach iterm $group {
            $iterm disconnect
            $iterm connect $middle
          }
          [$cell findITerm A] connect $net
          [$cell findITerm X] connect $middle
          lassign [centre_of $group] x y
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
          incr index
          incr added
        }
      }
    }
    utl::report "free-running registers, round $round: median $median, [dict size $free] leaf nets, $late late"
    if {$late == 0} {
      break
    }
  }
  return $added
}
