# VIEWS
foreach lib $::env(CTS_POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(CTS_POWER_ODB)

# CLOCKS
set ::clock_tree_built 1
read_sdc $::env(CTS_POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# ACTIVITY
foreach saif $::env(CTS_POWER_SAIF) {
  read_saif -scope $::env(CTS_POWER_SCOPE) $saif
}

# Clock gates hold their enable in a latch and carry no activity of their own in the simulation. The timer takes no
# activity from a macro's outputs, so the SRAMs and lanes are always listed without it.
set registers 0
set unannotated {}
foreach register [all_registers -cells] {
  if {[string match *lgcp* [get_property $register ref_name]]} {
    continue
  }
  incr registers
  set annotated 0
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      set annotated 1
      break
    }
  }
  if {!$annotated} {
    lappend unannotated [get_full_name $register]
  }
}
set handle [open $::env(CTS_POWER_OUT)/unannotated.txt w]
puts $handle [join $unannotated \n]
close $handle
puts "CTS POWER registers $registers unannotated [llength $unannotated]"

# LOGIC ACTIVITY
# The timer sums the transitions of a cell's inputs, so deep arithmetic reads several transitions a cycle. Logic
# launched once a cycle changes at most once a cycle in a simulation without delays, so each logic output is held to
# that. The flops' data pins read the same nets, so the cap moves sequential power as well.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set limit [expr {1e9 / $period}]
set logic_outputs {}
foreach instance [sta::network_leaf_instances] {
  if {[regexp {^(sg13g2_(s?df|dl[hl]|s?lgcp)|RM_IHPSG13|gre_lane$)} [get_property $instance ref_name]]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {![sta::is_clock $pin]} {
      lappend logic_outputs $pin
    }
  }
}
set capped 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set over {}
  foreach pin $logic_outputs {
    set activity [get_property $pin activity]
    if {[lindex $activity 0] > 1.001 * $limit} {
      lappend over $pin [lindex $activity 1]
    }
  }
  if {[llength $over] == 0} {
    break
  }
  foreach {pin duty} $over {
    set_power_activity -pins $pin -density [expr {1.0 / $period}] -duty $duty
  }
  incr capped [expr {[llength $over] / 2}]
}
if {[llength $over] > 0} {
  error "logic activity still over one transition a cycle after 8 passes"
}
puts "CTS POWER logic outputs [llength $logic_outputs] capped $capped period $period"

# GATED CLOCKS
# The timer gives a gate's output the enable's transitions as well as the clock's, as if the enable were not
# latched. Each output is set to the clock's transitions times the enable's duty instead, and the buffers below take
# it up. A pass reads every gate before it sets any, so each pass settles one more level of nested gates.
set gates [get_cells -quiet -filter "ref_name =~ *lgcp*" *]
set passes 0
set changed [llength $gates]
while {$changed > 0} {
  if {[incr passes] > 8} {
    error "gated clock activity still changing after 8 passes"
  }
  set settings {}
  foreach gate $gates {
    set clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] activity]
    set enable [get_property [get_pins -of_objects $gate -filter "lib_pin_name == GATE"] activity]
    set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set density [expr {[lindex $clock 0] * [lindex $enable 1]}]
    set duty [expr {[lindex $clock 1] * [lindex $enable 1]}]
    set present [get_property $output activity]
    if {[lindex $present 2] ne "user" || abs([lindex $present 0] - $density) > 1e-4 * max($density, 1.0)} {
      lappend settings $output $density $duty
    }
  }
  set changed [expr {[llength $settings] / 3}]
  foreach {output density duty} $settings {
    set_power_activity -pins $output -density [expr {$density * 1e-9}] -duty $duty
  }
}
set running 0
set table [open $::env(CTS_POWER_OUT)/gates.tsv w]
puts $table "instance\tenable_duty\tclock_per_s\tgated_per_s\tgated_duty"
foreach gate $gates {
  set clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] activity]
  set enable [get_property [get_pins -of_objects $gate -filter "lib_pin_name == GATE"] activity]
  set output [get_property [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"] activity]
  puts $table [join [list [get_full_name $gate] [lindex $enable 1] [lindex $clock 0] {*}[lrange $output 0 1]] \t]
  if {[lindex $output 0] > 0} {
    incr running
  }
}
close $table
puts "CTS POWER gates [llength $gates] running $running passes $passes"

# INSTANCES
# Clock network cells are the buffers, inverters and delay cells whose outputs all carry a clock, the tree's dummy
# loads among them. Cells without an output are counted with the logic.
set table [open $::env(CTS_POWER_OUT)/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
  set cell [get_property $instance ref_name]
  set outputs 0
  set clocks 0
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    incr outputs
    if {[sta::is_clock $pin]} {
      incr clocks
    }
  }
  if {[string match RM_IHPSG13* $cell]} {
    set group sram
  } elseif {$cell eq "gre_lane"} {
    set group lane
  } elseif {[regexp {^sg13g2_s?lgcp} $cell]} {
    set group clock_gate
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} {
    set group sequential
  } elseif {$outputs > 0 && $clocks == $outputs} {
    set group clock_network
  } else {
    set group combinational
  }
  set name [string map {\\ {}} [get_full_name $instance]]
  puts $table [join [list $name $cell $group {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
}
close $table

# POWER
report_power -format json > $::env(CTS_POWER_OUT)/power.json
report_power > $::env(CTS_POWER_OUT)/power.rpt
puts "CTS POWER done"
