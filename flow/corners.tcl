source flow/open.tcl

# SLOW AND FAST CORNERS
# Sign-off times every mode at both, so the tree and the repairs see both.
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

proc open_corners {stage} {
  define_corners {*}[dict keys $::corners]
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  dict for {name corner} $::corners {
    read_liberty -corner $name $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $name [macro_view $lib $corner]
    }
  }
  read_db $::env(OUT_DIR)/$stage.odb
}

proc report_corner_timing {stage} {
  set report $::env(OUT_DIR)/reports/$stage.corners.rpt
  file mkdir [file dirname $report]
  set handle [open $report w]
  foreach name [dict keys $::corners] {
    set scene [sta::find_scene $name]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set line [format "%s %s: setup worst slack %.3f ns, TNS %.3f ns, hold worst slack %.3f ns, TNS %.3f ns" $stage $name \
      [expr {$setup * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {$hold * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    puts $handle $line
    utl::report $line
  }
  close $handle
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(OUT_DIR)/reports/$stage.hold.rpt
}
