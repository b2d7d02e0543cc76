# VIEWS
proc read_views {corner} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
  foreach lib $::env(MACRO_LIBS) {
    read_liberty [macro_view $lib $corner]
  }
}

# The kit's SRAM views name their fast corner m55C where the cells have m40C
proc macro_view {lib corner} {
  set view [string map [list $::env(CORNER) $corner] $lib]
  if {![file exists $view] && [string match fast_* $corner]} {
    set view [string map {m40C m55C} $view]
  }
  return $view
}

proc open_stage {stage {corner slow_1p08V_125C}} {
  read_views $corner
  read_db $::env(OUT_DIR)/$stage.odb
}

proc save_stage {stage} {
  write_db $::env(OUT_DIR)/$stage.odb
}

# CONSTRAINTS
# Every object that the file names must exist, and every endpoint must be
# timed, so the flow stops on what sign-off would otherwise report later.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set text [utl::teeStringEnd]
  set misses [regexp -all -line -inline {^.*(not found|no valid objects|matched no).*$} $text]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "constraints name objects that do not exist:\n[join $misses \n]"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [utl::teeStringEnd]
  if {[regexp -nocase {warning|unconstrained|no clock|loop} $text]} {
    utl::error FLW 2 "check_setup found problems:\n$text"
  }
}

# TIMING REPORT
proc report_stage_timing {stage} {
  set report $::env(OUT_DIR)/reports/$stage.timing.rpt
  file mkdir [file dirname $report]
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set handle [open $::env(OUT_DIR)/reports/$stage.metrics w]
  puts $handle [format "wns_ns %.3f\ntns_ns %.3f" [expr {min(0, $wns) * 1e9}] [expr {$tns * 1e9}]]
  close $handle
  utl::report [format "%s: WNS %.3f ns, TNS %.3f ns" $stage [expr {min(0, $wns) * 1e9}] [expr {$tns * 1e9}]]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
}

# SUPPLY
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        utl::warn FLW 3 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 4 "$open supply pins are unconnected"
  }
}
