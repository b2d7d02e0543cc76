# CORNER PARASITICS
# The extraction rules are nominal only. Sign-off times the slow corner with
# 1.12 and the fast corner with 0.88 times their capacitance, so the flow
# reads scaled copies of its SPEF in the same way.
set spef_scale {slow 1.12 fast 0.88}

proc read_corner_spef {spef} {
  dict for {name scale} $::spef_scale {
    set copy [file rootname $spef].$name.spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $copy
    if {[catch {exec grep -m1 {^\*C_UNIT} $copy} line] || $line != "*C_UNIT $scale PF"} {
      utl::error FLW 5 "$spef has no *C_UNIT 1 PF line to scale"
    }
    read_spef -corner $name $copy
  }
}

# NET NAMES
# The top's reset tree and balanced clock drivers name some nets after the
# instance that drives them. Verilog keeps cells and wires in one name space,
# so sign-off's reading of route-9's first netlist stopped there; and a SPEF
# node named NET:N reads as a pin of the instance NET, so the ECO stage's
# reading of route-9's extraction lost those nets' parasitics (1,000 and more
# STA-1652 warnings) and its repairs saw them without wires. Such a net takes
# a suffix, the same in every session that opens the same database.
proc rename_instance_like_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] == "NULL"} {
      continue
    }
    set index 0
    set new_name "${name}_net"
    while {[$block findNet $new_name] != "NULL" || [$block findInst $new_name] != "NULL"} {
      incr index
      set new_name "${name}_net$index"
    }
    $net rename $new_name
    incr renamed
  }
  utl::report "nets renamed apart from instances: $renamed"
  # A name that starts with a digit is no Verilog identifier, and write_verilog
  # writes it unescaped (the first two-round run's netlists, with cells and
  # nets named after their ECO stage, 8_eco_...): such a cell or net takes a
  # prefix.
  set prefixed 0
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {![regexp {^[0-9]} $name]} {
      continue
    }
    set new_name "n$name"
    while {[$block findNet $new_name] != "NULL" || [$block findInst $new_name] != "NULL"} {
      set new_name "n$new_name"
    }
    $object rename $new_name
    incr prefixed
  }
  utl::report "cells and nets renamed from a leading digit: $prefixed"
  return [expr {$renamed + $prefixed}]
}
