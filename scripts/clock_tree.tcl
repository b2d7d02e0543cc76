source scripts/load_design.tcl

# REGISTER CLOCK PINS
# Latest rising arrival at each register and macro clock pin, grouped by clock and by the lane that holds it.
# Clock gates are no sinks of the tree and are left out.
set groups {}
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {[string match *lgcp* $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || $arrival eq "" || ![string is double $arrival]} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set owner [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "own"}]
  foreach clock $clocks {
    dict lappend groups "[get_name $clock] $owner" $arrival
  }
}
puts "CLOCK unclocked $unclocked"

foreach key [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $key]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "CLOCK %s sinks %d min_ns %.4f mean_ns %.4f max_ns %.4f" $key [llength $values] \
          [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# LOCAL SKEW
foreach side {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$side -digits 4
  set text [sta::redirect_string_end]
  set clock ""
  foreach line [split $text \n] {
    regexp {^Clock (\S+)} $line -> clock
    if {[regexp "^\\s*(-?\[0-9.\]+) $side skew" $line -> skew]} {
      puts "CLOCK $clock skew_$side $skew"
    }
  }
}

# CLOCK NETWORK CELLS
# A cell belongs to the network when the timer carries a clock to its outputs. Dummy loads of the tree drive no
# pin but still switch, so they are counted apart from the buffers and inverters that drive the tree.
set census {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {[sta::is_clock $pin]} {
    dict set census [get_full_name [get_cells -of_objects $pin]] {}
  }
}
set tally {}
foreach name [dict keys $census] {
  set cell [get_cells $name]
  set master [get_lib_cells -of_objects $cell]
  set reference [get_name $master]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set clocked 0
  set loaded 0
  foreach pin $outputs {
    incr clocked [sta::is_clock $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  if {[string match sg13g2_*lgcp* $reference]} {
    set kind gate
  } elseif {$clocked < [llength $outputs]} {
    set kind partial
  } elseif {[string match sg13g2_dlygate* $reference]} {
    set kind delay
  } elseif {$loaded == 0} {
    set kind load
  } else {
    set kind buffer
  }
  set owner [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "own"}]
  dict incr tally "$owner $kind $reference"
  dict set cell_area $reference [get_property $master area]
}
foreach key [lsort [dict keys $tally]] {
  set count [dict get $tally $key]
  puts [format "CELLS %s %d %.2f" $key $count [expr {$count * [dict get $cell_area [lindex $key end]]}]]
}
puts "CLOCK done"
