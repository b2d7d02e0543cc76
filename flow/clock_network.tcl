# CLOCK NETWORK
# Our own tree, as doc/plan.rst draws it. Every register below the root gate
# sits at the same depth: the trunk, a clock gate or a buffer in its place,
# then a fixed number of branch levels. The free-running registers and the
# input gate take the clock at the pin, ahead of the root gate, behind a few
# delay cells. Procedures from flow/locations.tcl give pin locations.

# CELLS BY LOAD
# The smallest buffer that drives the load with an output slew of about
# 0.2 ns at the slow corner (0.13 ns at typical), from the cells' Liberty.
set ::clock_cells {
  sg13g2_buf_1  0.030
  sg13g2_buf_2  0.060
  sg13g2_buf_4  0.120
  sg13g2_buf_8  0.240
  sg13g2_buf_16 0.480
}
set ::clock_wire_cap 0.17e-3 ;# pF/um, Metal4 as set_wire_rc -clock reads it
set ::clock_chain_cell sg13g2_dlygate4sd1_1
set ::clock_leaf_span 250.0 ;# um
set ::clock_trunk_span 1000.0 ;# um, half-perimeter of a group above the trunk's leaves
set ::clock_leaf_scale 0.8 ;# of the loads above, for routed leaves longer than their estimate
set ::clock_upper_scale 0.6

proc clock_cell_for {load scale} {
  foreach {cell limit} $::clock_cells {
    if {$load <= $limit * $scale} {
      return $cell
    }
  }
  return sg13g2_buf_16
}

proc pin_cap {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::pin_caps($key)]} {
    set pins [get_lib_pins -quiet */$key]
    set ::pin_caps($key) [expr {[llength $pins] > 0 ? [get_property [lindex $pins 0] capacitance] : 0.003}]
  }
  return $::pin_caps($key)
}

# A net's load from its pins and half its pins' perimeter, which stands in
# for the Steiner length of up to eight pins within a cluster.
proc net_load {net} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set caps 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      set caps [expr {$caps + [pin_cap $iterm]}]
    }
  }
  set count [llength $xs]
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
  set steiner [expr {$length * ($count > 3 ? 1.0 + 0.1 * ($count - 3) : 1.0)}]
  return [expr {$caps + $steiner * $::clock_wire_cap}]
}

# PARTITION BY MEDIANS
# Splits points ({x y item}) along the longer side of their box until each
# group holds at most size points, keeping the groups as full as possible.
proc partition_points {points size {span 0}} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$span > 0 && $count > 1 && $width + $height > $span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$count <= $size && !$wide} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set left [expr {max(1, round($count * ($groups / 2) / double($groups)))}]
  return [concat [partition_points [lrange $sorted 0 [expr {$left - 1}]] $size $span] \
    [partition_points [lrange $sorted $left end] $size $span]]
}

proc centre_of_points {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc new_clock_cell {name cell x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  if {$inst == "NULL" || $net == "NULL"} {
    utl::error FLW 70 "clock network: the name $name or ${name}_net is taken"
  }
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::clock_cells_added
  return $inst
}

# FIXED-DEPTH TREE
# Loads go into groups of at most eight, each behind a buffer at its centre,
# level by level, for exactly depth levels. The last level must come to one
# buffer, which the driver net then feeds.
proc build_levels {driver_net loads depth prefix {span 0}} {
  set points [lmap iterm $loads {list {*}[pin_xy $iterm] $iterm}]

  # A leaf group wider than the leaf span is split too, where the levels
  # above still come to one buffer. A far register on a leaf read 0.226 ns
  # of slew at the slow corner without it.
  set leaf_span $::clock_leaf_span
  set count [llength [partition_points $points 8 $leaf_span]]
  for {set level [expr {$depth - 1}]} {$level >= 1} {incr level -1} {
    set count [expr {($count + 7) / 8}]
  }
  if {$count > 1} {
    set leaf_span 0
  }
  for {set level $depth} {$level >= 1} {incr level -1} {
    # Upper levels of a trunk split a group whose box is wider than the span
    set groups [partition_points $points 8 [expr {$level == $depth ? $leaf_span : $level > 1 ? $span : 0}]]
    if {$level == 1 && [llength $groups] > 1} {
      utl::error FLW 71 "clock network: $prefix needs more than $depth levels for [llength $loads] loads"
    }
    set next {}
    set index 0
    foreach group $groups {
      lassign [centre_of_points $group] x y
      set buffer [new_clock_cell "${prefix}_${level}_$index" sg13g2_buf_1 $x $y]
      set net [[$buffer findITerm X] getNet]
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    set points $next
  }
  # The top buffer goes beside the driver, which can then be a clock gate
  set top [lindex $points 0 2]
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$top getInst] setLocation {*}[pin_xy $iterm]
    }
  }
  $top connect $driver_net
  return $top
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

# SIZING
# From the leaves up, so that each buffer sees its loads' final input pins
proc size_clock_network {nets} {
  set order {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
          lappend order $inst
          lappend next [[$inst findITerm X] getNet]
        } elseif {[is_clock_gate $inst]} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set nets $next
  }
  foreach inst [lreverse $order] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    # A buffer that feeds one buffer of its branch stands in for a level of
    # fanout, so it takes the delay of one
    set loads [clock_loads [[$inst findITerm X] getNet]]
    if {[regexp {_(branch|ungated)_} [$inst getName]] && [llength $loads] == 1 && \
        [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $::clock_chain_cell]
      continue
    }
    # Buffers above the leaves get a sharper edge, as there are few of them
    set leaf 1
    foreach iterm $loads {
      if {[regexp {^sg13g2_(buf|dlygate)|lgcp} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    set cell [clock_cell_for [net_load [[$inst findITerm X] getNet]] [expr {$leaf ? $::clock_leaf_scale : $::clock_upper_scale}]]
    if {$cell ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
  }
}

proc count_clock_cells {prefix} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  return $counts
}

# ARRIVALS
# Latest arrival at each register clock pin, by its database terminal
proc sink_arrivals {} {
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [string is double $arrival]} {
      dict set arrivals [sta::sta_to_db_pin $pin] $arrival
    }
  }
  return $arrivals
}

proc mean_arrival {arrivals iterms} {
  set values {}
  foreach iterm $iterms {
    if {[dict exists $arrivals $iterm]} {
      lappend values [dict get $arrivals $iterm]
    }
  }
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins at the ends of a net, through buffers and delay cells
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [clock_loads $current] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[is_clock_gate $inst]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# A chain of delay cells between a net and the loads it feeds
proc insert_delay {net count cell prefix} {
  set loads [clock_loads $net]
  lassign [centre_of_points [lmap iterm $loads {list {*}[pin_xy $iterm] $iterm}]] x y
  set source $net
  for {set index 0} {$index < $count} {incr index} {
    set delay [new_clock_cell "${prefix}_$index" $cell $x $y]
    [$delay findITerm A] connect $source
    set source [[$delay findITerm X] getNet]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
}

# THE NETWORK
proc build_clock_network {port root_gate_name branch_depth ungated_group} {
  set block [ord::get_db_block]
  set ::clock_cells_added 0
  set clock_net [[$block findBTerm $port] getNet]
  set root_gate "NULL"
  set core_net $clock_net
  if {$root_gate_name ne ""} {
    set root_gate [$block findInst $root_gate_name]
    if {$root_gate == "NULL"} {
      utl::error FLW 72 "clock network: no root gate $root_gate_name"
    }
    set core_net [[$root_gate findITerm GCLK] getNet]
  }

  # GATED BRANCHES
  set trunk_loads {}
  set gates {}
  foreach iterm [clock_loads $core_net] {
    if {[is_clock_gate [$iterm getInst]]} {
      lappend gates [$iterm getInst]
      lappend trunk_loads $iterm
    }
  }
  if {$core_net != $clock_net} {
    foreach iterm [clock_loads $clock_net] {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst] && $inst != $root_gate} {
        lappend gates $inst
      }
    }
  }
  set branches 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    # A gate goes to the centre of its registers, so its branch starts there
    set loads [clock_loads $net]
    lassign [centre_of_points [lmap iterm $loads {list {*}[pin_xy $iterm] $iterm}]] x y
    $gate setLocation $x $y
    set name [string trim [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _] _]
    build_levels $net [clock_loads $net] $branch_depth ${port}_branch_$name
    incr branches
  }

  # UNGATED REGISTERS BELOW THE ROOT GATE
  # Groups by location, each behind a buffer that stands in for a gate
  # Spare flops form groups of their own, so that the functional groups keep
  # their registers. Mixed in at the top, they spread the groups along the
  # spine, and a trunk buffer that fed their stand-ins took 0.69 ns where it
  # takes 0.47 ns without them (global route trials).
  set ungated {}
  set spares {}
  foreach iterm [clock_loads $core_net] {
    if {[string match spare_g* [[$iterm getInst] getName]]} {
      lappend spares $iterm
    } elseif {![is_clock_gate [$iterm getInst]]} {
      lappend ungated $iterm
    }
  }
  set groups {}
  foreach iterms [list $ungated $spares] {
    if {[llength $iterms] > 0} {
      lappend groups {*}[partition_points [lmap iterm $iterms {list {*}[pin_xy $iterm] $iterm}] $ungated_group]
    }
  }
  set index 0
  foreach group $groups {
    set iterms [lmap point $group {lindex $point 2}]
    lassign [centre_of_points $group] x y
    set standin [new_clock_cell "${port}_ungated_${index}_0_0" sg13g2_buf_1 $x $y]
    set net [[$standin findITerm X] getNet]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    build_levels $net $iterms $branch_depth ${port}_ungated_${index}
    lappend trunk_loads [$standin findITerm A]
    incr index
  }
  utl::report "clock network: $branches gated branches, $index ungated groups, [llength $trunk_loads] trunk loads"

  # TRUNK
  # The root gate drives the trunk's top buffer, which sits beside it
  set depth 1
  while {pow(8, $depth) < [llength $trunk_loads]} {
    incr depth
  }
  foreach iterm $trunk_loads {
    $iterm disconnect
  }
  build_levels $core_net $trunk_loads $depth ${port}_trunk $::clock_trunk_span
  utl::report "clock network: trunk of $depth levels for [llength $trunk_loads] loads"

  # FREE-RUNNING REGISTERS
  if {$core_net == $clock_net} {
    size_clock_network [list $clock_net]
    return $::clock_cells_added
  }
  set free {}
  foreach iterm [clock_loads $clock_net] {
    if {![is_clock_gate [$iterm getInst]]} {
      lappend free $iterm
    }
  }
  if {[llength $free] > 0} {
    foreach iterm $free {
      $iterm disconnect
    }
    set points [lmap iterm $free {list {*}[pin_xy $iterm] $iterm}]
    set index 0
    foreach group [partition_points $points 8] {
      lassign [centre_of_points $group] x y
      set leaf [new_clock_cell "${port}_free_1_$index" sg13g2_buf_1 $x $y]
      foreach point $group {
        [lindex $point 2] connect [[$leaf findITerm X] getNet]
      }
      lappend free_leaves [$leaf findITerm A]
      incr index
    }
    lassign [centre_of_points $points] x y
    set free_head [new_clock_cell ${port}_free_0_0 sg13g2_buf_1 $x $y]
    [$free_head findITerm A] connect $clock_net
    foreach iterm $free_leaves {
      $iterm connect [[$free_head findITerm X] getNet]
    }
  }
  size_clock_network [list $clock_net]
  return $::clock_cells_added
}

# PADDING THE FREE SIDE
# The free-running registers and the input gate's registers are padded with
# delay cells at their heads until they come within tolerance of the gated
# registers' mean arrival at the slow corner.
proc pad_free_side {port root_gate_name delay_cell tolerance rounds} {
  set block [ord::get_db_block]
  set root_gate [$block findInst $root_gate_name]
  set gated [sinks_below [[$root_gate findITerm GCLK] getNet]]
  set added 0
  set ::clock_pads 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [sink_arrivals]
    set target [mean_arrival $arrivals $gated]
    set moved 0
    foreach iterm [clock_loads [[$block findBTerm $port] getNet]] {
      set inst [$iterm getInst]
      if {$inst == $root_gate} {
        continue
      }
      if {[is_clock_gate $inst]} {
        set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
      } else {
        set sinks [sinks_below [[$inst findITerm X] getNet]]
      }
      set mean [mean_arrival $arrivals $sinks]
      set lag [expr {$target - $mean}]
      utl::report [format "free side %s: %d registers, mean %.3f ns, gated mean %.3f ns" [$inst getName] \
        [llength $sinks] $mean $target]
      if {$lag <= $tolerance} {
        continue
      }
      # A long delay cell while the lag is large, a short one after
      set cell [expr {$lag > 0.6 ? $delay_cell : "sg13g2_dlygate4sd1_1"}]
      set box [[$block findBTerm $port] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set delay [new_clock_cell "clk_pad_[incr ::clock_pads]" $cell $x $y]
      $iterm disconnect
      [$delay findITerm A] connect [[$block findBTerm $port] getNet]
      $iterm connect [[$delay findITerm X] getNet]
      incr added
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }
  return $added
}

# REPORT
# Cells by name and by level, arrivals at both corners, and each branch's
# spread at the slow corner
proc report_clock_network {file} {
  set handle [open $file w]
  set cells [dict create]
  set levels [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(clk|reg_clk)_} $name]} {
      continue
    }
    set cell [[$inst getMaster] getName]
    dict incr cells $cell
    if {[regexp {_(trunk|branch|ungated|free)_.*?_?(\d+)_(\d+)$} $name -> kind level]} {
      dict incr levels "$kind level $level $cell"
    } else {
      regexp {^(?:reg_)?clk_([a-z]+)} $name -> kind
      dict incr levels "$kind $cell"
    }
  }
  dict for {cell count} $cells {
    puts $handle "cells $cell $count"
    utl::report "clock network cells: $cell $count"
  }
  foreach key [lsort [dict keys $levels]] {
    puts $handle "level $key [dict get $levels $key]"
  }
  foreach side {max min} corner {slow fast} {
    set values {}
    foreach pin [sta::all_registers -clock_pins] {
      if {[string match *lgcp* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
        continue
      }
      set arrival [get_property $pin arrival_${side}_rise]
      if {$arrival ne "" && [string is double $arrival]} {
        lappend values $arrival
      }
    }
    set values [lsort -real $values]
    set count [llength $values]
    set line [format "arrivals %s: %d sinks, min %.3f, 10%% %.3f, median %.3f, mean %.3f, 90%% %.3f, max %.3f ns" \
      $corner $count [lindex $values 0] [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count / 2}]] \
      [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values [expr {$count * 9 / 10}]] [lindex $values end]]
    puts $handle $line
    utl::report "clock network $line"
  }
  set arrivals [sink_arrivals]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_clock_gate $inst]} {
      set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(clk|reg_clk)_(ungated_\d+|free)_0_0$} $name]} {
      set sinks [sinks_below [[$inst findITerm X] getNet]]
    } else {
      continue
    }
    set values [lsort -real [lmap iterm $sinks {expr {[dict exists $arrivals $iterm] ? [dict get $arrivals $iterm] : [continue]}}]]
    if {[llength $values] > 0} {
      puts $handle [format "branch %s %d sinks slow min %.3f mean %.3f max %.3f" $name [llength $values] \
        [lindex $values 0] [mean_arrival $arrivals $sinks] [lindex $values end]]
    }
  }
  close $handle
}

# TOP LEVEL
# The trunk runs from the pin to the split between the lanes' clock pins.
# There each lane's pin gets a buffer of its own, and the top's own tree
# hangs from a chain of delay cells that brings its registers level with the
# lanes' registers.
proc build_top_clock_network {port branch_depth ungated_group segment} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $port] getNet]
  set lanes {}
  foreach iterm [clock_loads $clock_net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && ![string match RM_* [$master getName]]} {
      lappend lanes $iterm
      $iterm disconnect
    }
  }
  build_clock_network $port "" $branch_depth $ungated_group
  set own_top [lindex [clock_loads $clock_net] 0]
  $own_top disconnect

  # TRUNK TO THE SPLIT
  lassign [centre_of_points [lmap iterm $lanes {list {*}[pin_xy $iterm] $iterm}]] split_x split_y
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set unit [$block getDbUnitsPerMicron]
  set length [expr {(abs($split_x - $pin_x) + abs($split_y - $pin_y)) / double($unit)}]
  set count [expr {max(1, int(ceil($length / $segment)))}]
  set net $clock_net
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {round($pin_x + ($split_x - $pin_x) * $index / double($count))}]
    set y [expr {round($pin_y + ($split_y - $pin_y) * $index / double($count))}]
    set repeater [new_clock_cell "clk_spine_$index" sg13g2_buf_8 $x $y]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  set split_net $net

  # LANES
  foreach iterm $lanes {
    set name [string trim [regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _] _]
    set buffer [new_clock_cell "clk_lane_$name" sg13g2_buf_8 {*}[pin_xy $iterm]]
    [$buffer findITerm A] connect $split_net
    $iterm connect [[$buffer findITerm X] getNet]
  }

  # OWN TREE
  set head [new_clock_cell clk_own_0 sg13g2_buf_2 $split_x $split_y]
  [$head findITerm A] connect $split_net
  $own_top connect [[$head findITerm X] getNet]
  size_clock_network [list $clock_net]
  utl::report "clock network: trunk of $count repeaters over $length um to the split, [llength $lanes] lanes"
  return $::clock_cells_added
}

# The lanes' registers come the view's clock tree path after their pin. The
# top's own registers are padded at the head of their tree to the same time.
proc lane_latency {view} {
  set text [read [set handle [open $view]]][close $handle]
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {[regexp $pattern $text -> value]} {
      lappend values $value
    }
  }
  if {[llength $values] != 2} {
    utl::error FLW 73 "clock network: no clock tree path in $view"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc pad_own_tree {port lane_view tolerance rounds} {
  set block [ord::get_db_block]
  set latency [lane_latency $lane_view]
  set lanes {}
  set own {}
  set head [$block findInst clk_own_0]
  set own [sinks_below [[$head findITerm X] getNet]]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [sink_arrivals]
    set lane_pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && ![string match RM_* [[$inst getMaster] getName]]} {
        set pin [get_pins -quiet "[$inst getName]/$port"]
        if {[llength $pin] > 0} {
          lappend lane_pins [get_property $pin arrival_max_rise]
        }
      }
    }
    set target [expr {[tcl::mathop::+ {*}$lane_pins] / double([llength $lane_pins]) + $latency}]
    set mean [mean_arrival $arrivals $own]
    set lag [expr {$target - $mean}]
    utl::report [format "own tree: %d registers, mean %.3f ns, lanes' registers %.3f ns (%.3f after the pin)" \
      [llength $own] $mean $target $latency]
    if {$lag <= $tolerance} {
      break
    }
    set cell [expr {$lag > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    lassign [$head getLocation] x y
    set delay [new_clock_cell "clk_own_delay_$round" $cell $x $y]
    set input [[$head findITerm A] getNet]
    [$head findITerm A] disconnect
    [$delay findITerm A] connect $input
    [$head findITerm A] connect [[$delay findITerm X] getNet]
    incr added
  }
  return $added
}

# USEFUL SKEW
# A register whose setup misses the margin after repair takes its clock
# through a delay cell of its own, where the paths that it launches have room
# for the delay and it faces no port. The endpoints of a leaf that need it
# share a cell.
proc delay_capture_clocks {margin delay_cell delay limit prefix} {
  set block [ord::get_db_block]
  set ports [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    dict set ports [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
    dict set ports [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  set leaves [dict create]
  set skipped 0
  # A new search frees the paths of the last one, so the endpoints are named
  # first
  set endpoints [lmap path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
                              -slack_max $margin] {get_full_name [get_property $path endpoint]}]
  foreach endpoint $endpoints {
    # An output port is no register's pin. Route-21's top ended a path at
    # scan_out[0] within the margin, and the round stopped on it (STA-2204).
    if {[llength [get_pins -quiet $endpoint]] == 0} {
      incr skipped
      continue
    }
    set cell [get_cells -of_objects [get_pins $endpoint]]
    set name [get_full_name $cell]
    if {[dict exists $ports $name] || ![string match sg13g2_sdf* [get_property $cell ref_name]]} {
      incr skipped
      continue
    }
    set launched [find_timing_paths -from $cell -path_delay max -group_path_count 1]
    set room [expr {[llength $launched] > 0 ? [get_property [lindex $launched 0] slack] : 1.0}]
    if {$room < $delay + $margin} {
      incr skipped
      continue
    }
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] [get_full_name $pin]
  }
  set added 0
  set registers 0
  # At most two registers to a cell, and two only where their clock pins lie
  # within 60 um of each other. Four of them spread over a leaf gave 160 ps of
  # clock slew at typical at the top (route-17), over sign-off's 150 ps; two
  # of them about 150 um apart, with the cell between them, gave 171 ps
  # (route-18), where pairs up to 50 um apart stayed under 0.16 ns at slow.
  set pair_limit [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  dict for {net_name pins} $leaves {
    set first 0
    while {$first < [llength $pins]} {
      set group [lrange $pins $first [expr {$first + 1}]]
      set iterms [lmap pin $group {sta::sta_to_db_pin [get_pins $pin]}]
      if {[llength $iterms] == 2} {
        lassign [pin_xy [lindex $iterms 0]] x0 y0
        lassign [pin_xy [lindex $iterms 1]] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > $pair_limit} {
          set group [lrange $group 0 0]
          set iterms [lrange $iterms 0 0]
        }
      }
      incr first [llength $group]
      lassign [centre_of_points [lmap iterm $iterms {list {*}[pin_xy $iterm] $iterm}]] x y
      insert_buffer -buffer_cell $delay_cell -net $net_name -load_pins $group \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      incr added
      incr registers [llength $group]
    }
  }
  utl::report "useful skew: $added delay cells ahead of $registers registers, $skipped endpoints left to repair"
  return $added
}

# FAR USEFUL-SKEW CELLS
# Legalization locks every cell that the round did not add, so a delay cell
# whose registers sit in a full stretch of rows lands where a site is free. At
# the top's spine route-18's cells landed 50 to 94 um from registers 3 to
# 35 um apart, and read 171 ps of clock slew at typical, over sign-off's
# 150 ps; a delay cell alone on a 55 um wire to one register read 0.258 ns at
# slow. After legalization, a delay cell of the round with a register more
# than limit um away gets a buf_2 beside it that drives its registers, and
# only the buffer's input is left to the delay cell. Returns the names of the
# buffers added.
proc buffer_far_skew_cells {prefix limit} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  set added {}
  foreach inst $cells {
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [$inst getLocation] x y
    set far_distance 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] lx ly
      set far_distance [expr {max($far_distance, abs($lx - $x) + abs($ly - $y))}]
    }
    if {$far_distance <= $limit * $unit} {
      continue
    }
    set name ${prefix}_far_[llength $added]
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block "${name}_net"]
    if {$buffer == "NULL" || $buffer_net == "NULL"} {
      utl::error FLW 71 "useful skew: the name $name or ${name}_net is taken"
    }
    $buffer_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::report [format "useful skew: %s has a register %.1f um away, and %s beside it drives its %d" \
      [$inst getName] [expr {$far_distance / double($unit)}] $name [llength $loads]]
    lappend added $name
  }
  return $added
}
