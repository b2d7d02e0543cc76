# CLOCK NETWORK SEGMENTS
# Each clock net from the clk pin down, as lines from its driver to its
# loads, by depth, for flow/clock_picture.py
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(ODB)
source flow/locations.tcl
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set out [open $::env(SEGMENTS) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]"
  }
}

set bterm [$block findBTerm clk]
set box [$bterm getBBox]
set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
set nets [list [list [$bterm getNet] $start 0]]
set count 0
while {[llength $nets] > 0} {
  set next {}
  foreach entry $nets {
    lassign $entry net origin depth
    lassign $origin x0 y0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_xy $iterm] x y
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set kind [expr {[regexp {^sg13g2_(buf|dlygate|inv)} $cell] ? "buffer" : [string match *lgcp* $cell] ? "gate" : "sink"}]
      puts $out "segment $depth $kind [expr {$x0 / double($unit)}] [expr {$y0 / double($unit)}] [expr {$x / double($unit)}] [expr {$y / double($unit)}]"
      incr count
      set output [expr {$kind eq "buffer" ? [$inst findITerm X] : $kind eq "gate" ? [$inst findITerm GCLK] : "NULL"}]
      if {$output eq "NULL" && $kind ne "sink"} {
        set output [$inst findITerm Y]
      }
      if {$kind ne "sink" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend next [list [$output getNet] [pin_xy $output] [expr {$depth + 1}]]
      }
    }
  }
  set nets $next
}
close $out
puts "clock segments: $count"
