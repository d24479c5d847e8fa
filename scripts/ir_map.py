#!/usr/bin/env python3
"""Static IR drop map of each rail from the sign-off run's per-node voltages."""

import argparse
import csv
import math
import struct
import sys
import tomllib
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")


def log(message):
    print(f"ir_map: {message}", flush=True)


def fail(message):
    log(message)
    print("ir_map: FAIL")
    sys.exit(1)


def pick(header, names):
    for name in names:
        if name in header:
            return header.index(name)
    return None


def read_nodes(path):
    """Read (x, y, volts) of every node; any line that does not parse fails."""
    if not path.exists():
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        fail(f"{path} holds no nodes")
    header = [name.strip().lower() for name in rows[0]]
    columns = [pick(header, names) for names in
               (("x location", "x"), ("y location", "y"), ("voltage",))]
    if None in columns:
        fail(f"{path}: no x, y and voltage columns in the header {rows[0]}")
    nodes = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            nodes.append(tuple(float(row[column]) for column in columns))
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot read {row}")
    return nodes


def colour(share):
    """Blue through green and yellow to red for 0 to 1."""
    share = min(max(share, 0.0), 1.0)
    stops = ((0.0, (20, 40, 160)), (0.33, (30, 170, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30)))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="supply of the power corner in volts")
    parser.add_argument("--limits", required=True, help="the locked limits file, which gives ir_drop_pct")
    parser.add_argument("--bin", type=float, default=2.0, help="map cell in um")
    parser.add_argument("--work", default="build/checks/ir_map")
    args = parser.parse_args()

    try:
        args.limit = float(tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no ir_drop_pct in {args.limits}: {error}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = False
    for rail in RAILS:
        path = Path(args.ir_dir) / f"{rail}.voltage.csv"
        nodes = read_nodes(path)
        log(f"{rail}: {len(nodes)} nodes from {path}")

        # drop of each node from its own rail's ideal level
        drops = [(x, y, (args.supply - volts) if rail == "VDD" else volts) for x, y, volts in nodes]
        worst = max(drops, key=lambda node: node[2])
        percent = 100.0 * worst[2] / args.supply
        verdict = "ok" if percent <= args.limit else "FAIL"
        failed |= percent > args.limit
        log(f"{rail}: worst drop {1000 * worst[2]:.2f} mV = {percent:.2f}% of {args.supply} V "
            f"at ({worst[0]:.1f}, {worst[1]:.1f}) um (limit {args.limit}%)  {verdict}")

        # map: the worst drop in each cell, scaled to the limit
        x_max = max(x for x, _, _ in drops)
        y_max = max(y for _, y, _ in drops)
        columns = int(math.ceil(x_max / args.bin)) + 1
        rows = int(math.ceil(y_max / args.bin)) + 1
        grid = [[None] * columns for _ in range(rows)]
        for x, y, drop in drops:
            column, row = int(x / args.bin), int(y / args.bin)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        full = args.limit / 100.0 * args.supply
        pixels = [[(0, 0, 0) if cell is None else colour(cell / full) for cell in grid[row]]
                  for row in reversed(range(rows))]
        picture = work / f"{rail}.png"
        write_png(picture, columns, rows, pixels)
        log(f"{rail}: map {picture}, {columns} x {rows} cells of {args.bin} um, red at the limit")

    print(f"ir_map: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
