# CHAIN PLAN
# Each clock domain gets its own chains. A chain is a scan input, the flops
# of its part of the die in order, an optional tail and head that pass it
# through a hardened lane, and a scan output.
if {$::env(DESIGN) == "gre_lane"} {
  set plan {
    clk {
      {scan_in[0] scan_out[0] {}}
      {scan_in[1] scan_out[1] {}}
    }
  }
} else {
  set clk_chains {}
  foreach chain {0 1 2 3 4 5 6 7} {
    set lane u_lane[expr {$chain / 2}]
    set bit [expr {$chain % 2}]
    lappend clk_chains [list scan_in\[$chain\] scan_out\[$chain\] [list $lane scan_in\[$bit\] scan_out\[$bit\]]]
  }
  set plan [list clk $clk_chains reg_clk {{scan_in[8] scan_out[8] {}}}]
}

set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the port that its clock comes from through the gates.
proc clock_root {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input == "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL"} {
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops $domain $inst
  }
}
foreach domain [dict keys $flops] {
  utl::report "scan flops on $domain: [llength [dict get $flops $domain]]"
  if {![dict exists $plan $domain]} {
    utl::error FLW 20 "no chain is planned for the flops clocked from '$domain'"
  }
}

# SYNCHRONISER FIRST STAGES
# A flop fed straight from a port, a constant or another clock domain starts
# a synchroniser, and no chain may end on it. So does a synchroniser's own
# first stage by name, since repair can put a buffer on a long port net (the
# top's rst_n reached two synchronisers through a buf_8 in run route-22).
dict for {domain members} $flops {
  foreach inst $members {
    set flop_domain($inst) $domain
  }
}
proc first_stage {inst} {
  if {[regexp {\.(meta|stages\\?\[0\\?\])(\$|$)} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set name [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $name]} {
      return 1
    }
    if {[info exists ::flop_domain($driver)] && $::flop_domain($driver) != $::flop_domain($inst)} {
      return 1
    }
  }
  return 0
}

# ORDER BY LOCATION
# The domain's flops are cut into equal bands across the die, one a chain,
# and each band is walked as a serpentine of columns.
set column [expr {[$block getDbUnitsPerMicron] * 40}]
proc serpentine {members column} {
  set points {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend points [list [expr {$x / $column}] $y $inst]
  }
  set ordered {}
  set points [lsort -integer -index 0 $points]
  set current {}
  set index -1
  foreach point $points {
    if {[lindex $point 0] != $index} {
      if {[llength $current] > 0} {
        set order [expr {$index % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -integer $order -index 1 $current] {
          lappend ordered [lindex $item 2]
        }
      }
      set current {}
      set index [lindex $point 0]
    }
    lappend current $point
  }
  set order [expr {$index % 2 ? "-decreasing" : "-increasing"}]
  foreach item [lsort -integer $order -index 1 $current] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# CONNECTIONS
proc output_net {iterm base} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [unique_net_name $base]]
    $iterm connect $net
  }
  return $net
}
proc unique_net_name {base} {
  set name $base
  set index 0
  while {[[ord::get_db_block] findNet $name] != "NULL"} {
    set name ${base}_[incr index]
  }
  return $name
}
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 21 "port $name does not exist"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [unique_net_name $name]]
    $bterm connect $net
  }
  return $net
}
# An output port or a lane's scan input is moved off its tie cell onto the chain
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  $bterm disconnect
  $bterm connect $net
}
proc drive_iterm {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# SECOND STAGES
# A first stage whose output feeds only one flop of its domain sits in the
# chain right before that flop, so its output reaches nothing but its own
# second stage.
proc second_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] != "D" || ![info exists ::flop_domain($next)] ||
      $::flop_domain($next) != $::flop_domain($inst)} {
    return ""
  }
  return $next
}

# CHAIN ORDER
set orders {}
dict for {domain chains} $plan {
  set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} \
    [dict get $flops $domain]]
  set count [llength $chains]
  set size [expr {([llength $members] + $count - 1) / $count}]
  set lists {}
  for {set index 0} {$index < $count} {incr index} {
    set band [lrange $members [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    lappend lists [serpentine $band $column]
  }

  foreach inst $members {
    if {![first_stage $inst]} {
      continue
    }
    set next [second_stage $inst]
    if {$next == "" || [first_stage $next]} {
      continue
    }
    set lists [lmap list $lists {lsearch -all -inline -not -exact $list $inst}]
    for {set index 0} {$index < $count} {incr index} {
      set position [lsearch -exact [lindex $lists $index] $next]
      if {$position >= 0} {
        lset lists $index [linsert [lindex $lists $index] $position $inst]
        break
      }
    }
  }
  dict set orders $domain $lists
}

# CONNECTIONS
set scan_enable [port_net scan_en]
set chain_report {}
dict for {domain chains} $plan {
  set count [llength $chains]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] scan_in scan_out through
    set ordered [lindex [dict get $orders $domain] $index]

    while {[llength $ordered] > 1 && [first_stage [lindex $ordered end]]} {
      set last [llength $ordered]
      for {set position [expr {$last - 2}]} {$position >= 0} {incr position -1} {
        if {![first_stage [lindex $ordered $position]]} {
          break
        }
      }
      if {$position < 0} {
        utl::error FLW 22 "chain $scan_out has only synchroniser first stages"
      }
      set start $position
      if {$position > 0 && [second_stage [lindex $ordered [expr {$position - 1}]]] == [lindex $ordered $position]} {
        incr start -1
      }
      set moved [lrange $ordered $start $position]
      set ordered [concat [lreplace $ordered $start $position] $moved]
    }

    set previous [port_net $scan_in]
    foreach inst $ordered {
      drive_iterm [$inst findITerm SCE] $scan_enable
      drive_iterm [$inst findITerm SCD] $previous
      set previous [output_net [$inst findITerm Q] [$inst getName]_q]
    }
    if {[llength $through] > 0} {
      lassign $through lane lane_in lane_out
      set lane_inst [$block findInst $lane]
      drive_iterm [$lane_inst findITerm $lane_in] $previous
      set previous [output_net [$lane_inst findITerm $lane_out] ${lane}_scan_out]
    }
    drive_port $scan_out $previous
    lappend chain_report [format "%-12s %-8s %6d flops, first %s, last %s" $scan_out $domain [llength $ordered] \
      [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  }
}

# Tie cells left without loads go
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net != "NULL"} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
}

file mkdir $::env(OUT_DIR)/reports
set handle [open $::env(OUT_DIR)/reports/scan_chains.rpt w]
puts $handle [join $chain_report \n]
close $handle
utl::report [join $chain_report \n]
