#!/usr/bin/env python3
# usage: views_pin_moved.py VIEWS_DIR CASE_DIR
# Moves fp_in_desc[5] in the abstract from the west edge to the east edge, at
# the same height.
import os
import sys

views, case = sys.argv[1:3]
lines = open(os.path.join(views, "quena_rcs.lef")).read().split("\n")
width = next(float(line.split()[1]) for line in lines if line.strip().startswith("SIZE "))

start = lines.index("  PIN fp_in_desc[5]")
end = lines.index("  END fp_in_desc[5]")
shapes = [index for index in range(start, end) if lines[index].strip().startswith("RECT ")]
if len(shapes) != 1:
    sys.exit(f"fp_in_desc[5] has {len(shapes)} shapes in the abstract")
left, bottom, right, top = (float(value) for value in lines[shapes[0]].split()[1:5])
lines[shapes[0]] = f"        RECT  {width - (right - left):.3f} {bottom:.3f} {width:.3f} {top:.3f} ;"

# The case folder links the other views to the real ones: replace the link,
# never write through it.
target = os.path.join(case, "quena_rcs.lef")
if os.path.lexists(target):
    os.remove(target)
open(target, "w").write("\n".join(lines))
print(f"fp_in_desc[5] moved to the east edge in {target}")
