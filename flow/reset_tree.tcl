# RESET TREES
# repair_design buffers a reset net like any other long net: for size, with
# the smallest buffers, seven loads to a buffer. On the top's core reset that
# gave eight levels of buf_1 and 3.3 ns at the slow corner, and the recovery
# checks failed by 0.74 ns after global routing (run route-7). A net that
# drives more than a given number of reset pins gets a tree instead: its loads
# are grouped by location, at most eight to a group, each group behind a
# buffer at its centre; then those buffers are grouped the same way over a
# span three times as wide, until the driver has eight loads or fewer.
# Buffers that placement already put on such a net are removed first.
# Procedures from flow/locations.tcl place the groups.

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The buffers that a net feeds, and theirs in turn, and the reset pins at the
# ends of them
proc buffers_below {net} {
  set buffers {}
  set pins 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend buffers $inst
          set out [[$inst findITerm X] getNet]
          if {$out != "NULL"} {
            lappend next $out
          }
        } elseif {[[$iterm getMTerm] getName] == "RESET_B"} {
          incr pins
        }
      }
    }
    set nets $next
  }
  return [list $buffers $pins]
}

proc build_reset_tree {net leaf_cell trunk_cell span} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set base [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  set level 0
  set added 0
  while {[llength $sinks] > 8} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_cell : $trunk_cell}]]
    set inputs {}
    set index 0
    foreach group [cluster_pins $sinks $span 8] {
      # A module declares its cells and wires in one name space, so the
      # buffer and its output net take distinct names. The net's is the one
      # that the extraction's renaming gave it before (flow/parasitics.tcl),
      # so the routed and final views keep route-13's names.
      set name "reset_tree_${base}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      if {$buffer == "NULL" || $branch == "NULL"} {
        utl::error FLW 63 "reset tree: the name $name or ${name}_net is taken"
      }
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      lassign [centre_of $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr index
      incr added
    }
    utl::report "reset tree [$net getName], level $level: [llength $sinks] loads in $index groups within $span um"
    set sinks $inputs
    set span [expr {$span * 3.0}]
    incr level
  }
  return $added
}

proc build_reset_trees {min_pins leaf_cell trunk_cell span} {
  set block [ord::get_db_block]
  # Roots: reset nets driven by a cell other than a buffer
  set roots {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "" || [is_buffer [$driver getInst]]} {
      continue
    }
    lassign [buffers_below $net] buffers pins
    if {$pins > $min_pins} {
      lappend roots [list [[$driver getInst] getName] [[$driver getMTerm] getName] \
        [lmap inst $buffers {$inst getName}] $pins]
    }
  }
  set added 0
  foreach root $roots {
    lassign $root inst_name pin_name buffer_names pins
    # The buffers that placement put on the net go first
    if {[llength $buffer_names] > 0} {
      remove_buffers {*}$buffer_names
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    utl::report "reset net [$net getName]: $pins reset pins, [llength $buffer_names] buffers removed"
    incr added [build_reset_tree $net $leaf_cell $trunk_cell $span]
  }
  utl::report "reset trees: [llength $roots] nets, $added buffers"
  return $added
}
