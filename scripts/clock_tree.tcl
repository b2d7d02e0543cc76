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
puts "CLOCK done"
