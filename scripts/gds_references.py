#!/usr/bin/env python3
import sys

import klayout.db as kdb


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_references.py LAYOUT.gds")
    layout = kdb.Layout()
    layout.read(sys.argv[1])

    for top in layout.top_cells():
        box = top.dbbox()
        print(f"top {top.name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")

    # references placed directly in the first top cell, arrays counted by element
    counts = {}
    for inst in layout.top_cells()[0].each_inst():
        name = inst.cell.name
        counts[name] = counts.get(name, 0) + inst.size()
    for name in sorted(counts):
        print(f"cell {name} {counts[name]}")


if __name__ == "__main__":
    main()
