#!/usr/bin/env python3
# usage: views_direction_flipped.py VIEWS_DIR CASE_DIR
# Makes pslverr an input in the fast timing model.
import os
import re
import sys

views, case = sys.argv[1:3]
text = open(os.path.join(views, "quena_rcs_fast.lib")).read()
text, count = re.subn(r'(pin\("pslverr"\) \{\s*direction : )output;', r"\1input;", text)
if count != 1:
    sys.exit("no output pin pslverr in the fast timing model")

# The case folder links the other views to the real ones: replace the link,
# never write through it.
target = os.path.join(case, "quena_rcs_fast.lib")
if os.path.lexists(target):
    os.remove(target)
open(target, "w").write(text)
print(f"pslverr made an input in {target}")
