"""Windows of the die that DRC draws have covered, and the signal wiring of the rest.

usage: drc_windows.py FINAL.def RUN_DIR [RUN_DIR ...]

Each RUN_DIR is the output folder of one 'signoff run --only drc' and holds the
window GDS files that the run clipped. A window is known by the grid cell of
its centre, in the 19 x 16 grid of the die's 304 windows. The signal wire
length in each window is summed from the DEF's regular nets.
"""
import glob
import re
import sys

import klayout.db as kdb

COLUMNS = 19
ROWS = 16


def die_size(lines):
    units = 1000
    for line in lines:
        match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
        if match:
            units = int(match.group(1))
        match = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
        if match:
            left, bottom, right, top = map(int, match.groups())
            return units, (right - left) / units, (top - bottom) / units
    raise SystemExit('no DIEAREA in the DEF')


def window_of(x, y, width, height):
    return (min(int(x / (width / COLUMNS)), COLUMNS - 1), min(int(y / (height / ROWS)), ROWS - 1))


def wiring(lines, units, width, height):
    lengths = {}
    in_nets = False
    layer = None
    last = None
    for line in lines:
        if line.startswith('NETS '):
            in_nets = True
            continue
        if line.startswith('END NETS'):
            break
        if not in_nets:
            continue
        for token in re.finditer(r'(NEW|ROUTED|FIXED)\s+(\w+)|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|;', line):
            if token.group(0) == ';':
                last = None
            elif token.group(2):
                layer = token.group(2)
                last = None
            elif token.group(3):
                x = last[0] if token.group(3) == '*' else int(token.group(3))
                y = last[1] if token.group(4) == '*' else int(token.group(4))
                if last is not None and layer:
                    length = (abs(x - last[0]) + abs(y - last[1])) / units
                    key = window_of((x + last[0]) / 2 / units, (y + last[1]) / 2 / units, width, height)
                    lengths[key] = lengths.get(key, 0.0) + length
                last = (x, y)
    return lengths


def drawn_windows(run_dir, width, height):
    keys = set()
    for path in sorted(glob.glob(run_dir + '/drc/window*.gds')):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = None
        for index in layout.layer_indexes():
            region = kdb.Region(top.begin_shapes_rec(index))
            if region.count() < 20:
                continue
            box = region.bbox() if box is None else box & region.bbox()
        x = (box.left + box.right) / 2 * layout.dbu
        y = (box.bottom + box.top) / 2 * layout.dbu
        keys.add(window_of(x, y, width, height))
    return keys


def main():
    lines = open(sys.argv[1]).read().splitlines()
    units, width, height = die_size(lines)
    lengths = wiring(lines, units, width, height)
    union = set()
    for run_dir in sys.argv[2:]:
        keys = drawn_windows(run_dir, width, height)
        new = keys - union
        union |= keys
        print(f'{run_dir}: {len(keys)} windows, {len(new)} new, {len(union)} in all')
    print(f'covered: {len(union)} of {COLUMNS * ROWS}')
    print('never drawn (column, row, signal wire um):')
    for key in sorted(set((c, r) for c in range(COLUMNS) for r in range(ROWS)) - union,
                      key=lambda k: -lengths.get(k, 0.0)):
        print(f'  {key[0]:2d} {key[1]:2d} {lengths.get(key, 0.0):9.1f}')


main()
