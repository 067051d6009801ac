#!/usr/bin/env python3
# usage: $PYTHON_EXE views_cell_dropped.py VIEWS_DIR CASE_DIR
# Deletes the first flip-flop reference from the top cell of the layout.
import os
import sys

import klayout.db as kdb

views, case = sys.argv[1:3]
layout = kdb.Layout()
layout.read(os.path.join(views, "quena_rcs.gds"))
top = layout.top_cells()[0]
register = next((inst for inst in top.each_inst() if inst.cell.name.startswith("SDFH")), None)
if register is None:
    sys.exit("no flip-flop in the layout")
name = register.cell.name
register.delete()

# The case folder links the other views to the real ones: replace the link,
# never write through it.
target = os.path.join(case, "quena_rcs.gds")
if os.path.lexists(target):
    os.remove(target)
layout.write(target)
print(f"one {name} deleted from {top.name} in {target}")
