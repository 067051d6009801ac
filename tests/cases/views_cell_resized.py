#!/usr/bin/env python3
# usage: views_cell_resized.py VIEWS_DIR CASE_DIR
# Gives the first BUFx2 of the netlist another size, as a netlist written
# before a resize would show it.
import os
import re
import sys

views, case = sys.argv[1:3]
text = open(os.path.join(views, "quena_rcs.v")).read()
text, count = re.subn(r"^ BUFx2_ASAP7_75t_L (\S+) \(", r" BUFx4_ASAP7_75t_L \1 (", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no BUFx2_ASAP7_75t_L in the netlist")
name = re.search(r"^ BUFx4_ASAP7_75t_L (\S+) \(", text, flags=re.M).group(1)

# The case folder links the other views to the real ones: replace the link,
# never write through it.
target = os.path.join(case, "quena_rcs.v")
if os.path.lexists(target):
    os.remove(target)
open(target, "w").write(text)
print(f"{name} made BUFx4_ASAP7_75t_L in {target}")
