import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/open.tcl")
design.evalTclString(f"open_stage [file rootname [file tail {sys.argv[1]}]]")
design.evalTclString(f"write_def {sys.argv[2]}")
