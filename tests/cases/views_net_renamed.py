#!/usr/bin/env python3
# usage: views_net_renamed.py VIEWS_DIR CASE_DIR
# Renames the first net of the parasitics' name map, as parasitics of
# another build would name it.
import os
import re
import sys

views, case = sys.argv[1:3]
text = open(os.path.join(views, "quena_rcs.spef")).read()
text, count = re.subn(r"^(\*NAME_MAP\n\*\d+ )(\S+)$", r"\1\2_stale", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no name map in the parasitics")

# The case folder links the other views to the real ones: replace the link,
# never write through it.
target = os.path.join(case, "quena_rcs.spef")
if os.path.lexists(target):
    os.remove(target)
open(target, "w").write(text)
print(f"first net of the name map renamed in {target}")
