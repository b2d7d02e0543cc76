source flow/open.tcl
open_stage 3_pdn
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# ROUTING RESOURCES
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SPARE CELLS
source flow/spares.tcl
insert_spare_groups

# GLOBAL PLACEMENT
# Timing driven, with the scan inputs still tied: the chains are ordered from
# this placement, and shift paths are repaired after the clock tree.
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# REGISTERS PLACED BY THEIR LOADS
# Global placement left the top's tile-buffer select (u_dealer.select_tag[9])
# with the dealer, 900 um from the loads that it feeds, and its sdfrbpq_1 then
# drove the whole wire (0.219 pF, 1.13 ns of slew in route-19). Registers that
# PLACE_BY_LOADS names move to the centre of their functional loads, where
# these lie over 300 um away, so that the long wire is their data input's,
# which has a cycle to spare. They move ahead of the scan chains, which are
# ordered by location.
source flow/locations.tcl
set unit [[ord::get_db_block] getDbUnitsPerMicron]
foreach pattern [expr {[info exists ::env(PLACE_BY_LOADS)] ? $::env(PLACE_BY_LOADS) : ""}] {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst findITerm Q] == "NULL"} {
      continue
    }
    set net [[$inst findITerm Q] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    lassign [centre_of $loads] x y
    lassign [$inst getLocation] old_x old_y
    set distance [expr {hypot($x - $old_x, $y - $old_y) / $unit}]
    if {$distance > 300} {
      $inst setLocation $x $y
      utl::report [format "%s moved %.0f um to the centre of its %d loads" [$inst getName] $distance [llength $loads]]
    }
  }
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# SHARED TIE CELLS
# The floorplan stage gives every tied pin a tie cell of its own, which in the
# lane came to 7,507 cells (2.7% of its core). Once the loads are placed and
# the scan inputs stitched, up to eight loads within 20 um share one tie cell
# and the others go. Spare groups keep their own.
set block [ord::get_db_block]
set ties_before 0
set ties_removed 0
foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set loads {}
  set tie_of [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    incr ties_before
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        dict set tie_of [$iterm getId] $inst
      }
    }
  }
  set keepers [dict create]
  foreach group [cluster_pins $loads 20.0 8] {
    # A tie that already drives another group stays as it is
    set keeper [dict get $tie_of [[lindex $group 0] getId]]
    if {[dict exists $keepers $keeper] || [llength [[[$keeper findITerm $pin] getNet] getITerms]] > 2} {
      continue
    }
    dict set keepers $keeper 1
    set shared [[$keeper findITerm $pin] getNet]
    foreach iterm [lrange $group 1 end] {
      set tie [dict get $tie_of [$iterm getId]]
      if {$tie == $keeper} {
        continue
      }
      $iterm disconnect
      $iterm connect $shared
    }
    $keeper setLocation {*}[centre_of $group]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr ties_removed
    }
  }
}
utl::report "tie cells shared: $ties_before before, $ties_removed removed"

check_constraints

estimate_parasitics -placement
report_stage_timing 4_global_place
save_stage 4_global_place
