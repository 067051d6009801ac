"""Windows of the die that DRC draws have covered, and the signal wiring of the rest.

usage: drc_windows.py [--list FILE] FINAL.def RUN_DIR [RUN_DIR ...]

Each RUN_DIR is the output folder of one 'signoff run --only drc' and holds the
window GDS files that the run clipped, in a grid of 19 x 16 windows over the die.
"""
import argparse
import collections
import concurrent.futures
import glob
import re

import klayout.db as kdb

COLUMNS = 19
ROWS = 16

# a window file holds every shape touching the window and a thin halo, and long
# wires and macro pins reach far past it, so a window is placed by its small
# top-level shapes (vias and short wires) and must hold nearly all of them
SMALL_UM = 1.0
HALO_UM = 1.5
SHARE = 0.98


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


def locate(path, width, height):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    small = SMALL_UM / layout.dbu
    centres = collections.Counter()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if box.width() < small and box.height() < small:
                centre = box.center()
                centres[(round(centre.x * layout.dbu, 1), round(centre.y * layout.dbu, 1))] += 1
    total = sum(centres.values())
    if total == 0:
        raise SystemExit(f'{path}: no small shapes to place the window by')
    step_x, step_y = width / COLUMNS, height / ROWS
    held_by = collections.Counter()
    for (x, y), count in centres.items():
        for column in range(max(int((x - HALO_UM) // step_x), 0), min(int((x + HALO_UM) // step_x), COLUMNS - 1) + 1):
            for row in range(max(int((y - HALO_UM) // step_y), 0), min(int((y + HALO_UM) // step_y), ROWS - 1) + 1):
                held_by[(column, row)] += count
    best, held = held_by.most_common(1)[0]
    if held < SHARE * total:
        raise SystemExit(f'{path}: window {best} holds only {held} of {total} small shapes')
    return best


def drawn_windows(run_dir, width, height, pool):
    paths = sorted(glob.glob(run_dir + '/drc/window*.gds'), key=lambda p: int(re.search(r'window(\d+)', p).group(1)))
    if not paths:
        raise SystemExit(f'{run_dir}: no window files')
    keys = list(pool.map(locate, paths, [width] * len(paths), [height] * len(paths)))
    twice = [key for key, count in collections.Counter(keys).items() if count > 1]
    if twice:
        raise SystemExit(f'{run_dir}: {len(paths)} window files but windows {twice} more than once')
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--list', help='write the windows of each run to this file')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('definition')
    parser.add_argument('runs', nargs='+')
    args = parser.parse_args()

    lines = open(args.definition).read().splitlines()
    units, width, height = die_size(lines)
    lengths = wiring(lines, units, width, height)

    union = set()
    listing = []
    pool = concurrent.futures.ProcessPoolExecutor(args.jobs)
    for run_dir in args.runs:
        keys = drawn_windows(run_dir, width, height, pool)
        new = set(keys) - union
        union |= set(keys)
        print(f'{run_dir}: {len(keys)} windows, {len(new)} new, {len(union)} in all')
        listing.append(f'{run_dir}: ' + ' '.join(f'{c}.{r}' for c, r in sorted(keys)))
    print(f'covered: {len(union)} of {COLUMNS * ROWS}')
    print('never drawn (column, row, signal wire um):')
    for key in sorted(set((c, r) for c in range(COLUMNS) for r in range(ROWS)) - union,
                      key=lambda k: -lengths.get(k, 0.0)):
        print(f'  {key[0]:2d} {key[1]:2d} {lengths.get(key, 0.0):9.1f}')

    if args.list:
        with open(args.list, 'w') as out:
            out.write('# generated by scripts/drc_windows.py: windows (column.row) that each run drew\n')
            out.write('\n'.join(listing) + '\n')


if __name__ == '__main__':
    main()
