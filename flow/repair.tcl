# REBUFFER CHAINS
# Setup repair can string dozens of small buffers in series on a short net and
# then fail on that path. Every rebuffer that drives or is driven by another
# goes; the caller repairs again without buffering. Once a global route
# exists, remove_buffers crashes in the router's net callback, so later
# stages only count them.
proc rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour != $inst && [string match rebuffer* [$neighbour getName]]} {
          lappend chained [$inst getName]
        }
      }
    }
  }
  set chained [lsort -unique $chained]
  utl::report "rebuffer cells in chains: [llength $chained]"
  return $chained
}

proc remove_rebuffer_chains {} {
  set chained [rebuffer_chains]
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

# SRAM OUTPUTS
# The SRAM views give output delays for loads up to 64 fF only, and sign-off
# holds each output to that range, which repair_design can't see. Every SRAM
# output gets its own buffer at the pin.
proc buffer_macro_outputs {pattern buffer} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || ![$iterm isOutputSignal] || [llength [$net getITerms]] < 2} {
        continue
      }
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -buffer_cell $buffer -net [$net getName] -location [list $x $y] \
        -buffer_name macro_out_$count -net_name macro_out_net_$count
      incr count
    }
  }
  # Supplies are joined ahead of dont_touch, which global_connect respects.
  if {$count > 0} {
    global_connect
    set_dont_touch [get_cells macro_out_*]
  }
  utl::report "buffers at macro outputs: $count"
}

