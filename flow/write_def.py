import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/open.tcl")
design.evalTclString(f"open_stage [file rootname [file tail {sys.argv[1]}]]")

# A supply wire without shapes is written as a bare ROUTED, which KLayout's DEF
# reader refuses, so the picture's copy leaves such wires out as the final
# stage does.
design.evalTclString("""
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    if {[llength [$swire getWires]] == 0} {
      odb::dbSWire_destroy $swire
    }
  }
}
""")
design.evalTclString(f"write_def {sys.argv[2]}")
