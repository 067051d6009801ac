#!/usr/bin/env python3
# usage: views_bus_narrowed.py VIEWS_DIR CASE_DIR
# Declares fp_in_desc one bit narrower in the netlist.
import os
import sys

views, case = sys.argv[1:3]
text = open(os.path.join(views, "quena_rcs.v")).read()
declaration = " input [127:0] fp_in_desc;\n"
if text.count(declaration) != 1:
    sys.exit("no single declaration of fp_in_desc[127:0] in the netlist")
text = text.replace(declaration, " input [126:0] fp_in_desc;\n")

# The case folder links the other views to the real ones: replace the link,
# never write through it.
target = os.path.join(case, "quena_rcs.v")
if os.path.lexists(target):
    os.remove(target)
open(target, "w").write(text)
print(f"fp_in_desc declared [126:0] in {target}")
