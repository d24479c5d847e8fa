#!/usr/bin/env python3
# DRC windows read

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def window_of(path, tile_x, tile_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    # Long straps and wide cells reach past a window, so only the layers
    # whose shapes fit within a window and its margin mark where it lies.
    votes = {}
    for index in layout.layer_indexes():
        shapes = top.dbbox_per_layer(index)
        if shapes.empty() or shapes.width() > 1.25 * tile_x or shapes.height() > 1.25 * tile_y:
            continue
        centre = shapes.center()
        key = (int(centre.x // tile_x), int(centre.y // tile_y))
        votes[key] = votes.get(key, 0) + 1
    if not votes:
        return None
    return max(votes, key=votes.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='+', help='drc folders of sign-off runs')
    parser.add_argument('--size', type=float, default=10.0)
    parser.add_argument('--die', default='355.536x213.3')
    args = parser.parse_args()

    width, height = (float(v) for v in args.die.split('x'))
    columns = int(-(-width // args.size))
    rows = int(-(-height // args.size))
    total = columns * rows
    # The die is cut into equal windows of about the given size.
    tile_x = width / columns
    tile_y = height / rows
    notch = {(c, r) for c in range(columns) for r in range(rows)
             if c * tile_x >= width / 2.0 - 1e-6 and r * tile_y >= height / 2.0 - 1e-6}

    read = set()
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, 'window*.gds')),
                       key=lambda name: int(re.search(r'window(\d+)', name).group(1)))
        if not files:
            sys.exit(f'drc windows: no window files in {run}')
        found = set()
        for path in files:
            window = window_of(path, tile_x, tile_y)
            if window is None:
                sys.exit(f'drc windows: {path} holds no shapes')
            found.add(window)
        new = found - read
        read |= found
        print(f'{run}: {len(files)} windows, {len(found)} distinct, {len(new)} new, '
              f'{len(read)} of {total} read so far ({100.0 * len(read) / total:.1f}%)')
    outside = total - len(notch)
    print(f'all runs: {len(read)} of the die\'s {total} windows ({100.0 * len(read) / total:.1f}%), '
          f'{len(read - notch)} of the {outside} outside the notch ({100.0 * len(read - notch) / outside:.1f}%)')


if __name__ == '__main__':
    main()
