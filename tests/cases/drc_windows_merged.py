"""Two drawn windows written as one file, which fits no single window."""
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
layout.read(sys.argv[2])
layout.write(sys.argv[3])
