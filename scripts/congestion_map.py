#!/usr/bin/env python3
# Congestion map

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict


def read_def(path, cell_bin):
    units = 1000
    die = None
    macros = []
    pins = []
    density = defaultdict(float)
    section = None
    supply = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                found = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
                if found:
                    units = int(found.group(1))
                found = re.match(r'\s*DIEAREA (.*);', line)
                if found:
                    points = [tuple(int(v) / units for v in pair.split())
                              for pair in re.findall(r'\(\s*([-\d]+\s+[-\d]+)\s*\)', found.group(1))]
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                if re.match(r'\s*COMPONENTS \d+', line):
                    section = 'components'
                elif re.match(r'\s*PINS \d+', line):
                    section = 'pins'
                continue
            if re.match(r'\s*END (COMPONENTS|PINS)', line):
                section = None
                continue
            if section == 'components':
                found = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)', line)
                if not found:
                    continue
                name, master = found.group(1), found.group(2)
                x, y = int(found.group(3)) / units, int(found.group(4)) / units
                if master.startswith('fake'):
                    macros.append((name, master, x, y))
                elif not master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
                    density[(int(x // cell_bin), int(y // cell_bin))] += 1
            elif section == 'pins':
                if re.match(r'\s*- ', line):
                    supply = False
                if 'USE POWER' in line or 'USE GROUND' in line:
                    supply = True
                found = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if found and not supply:
                    pins.append((int(found.group(1)) / units, int(found.group(2)) / units))
    return die, macros, pins, density


def read_congestion(path):
    text = open(path).read()
    pattern = (r'violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) '
               r'congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)')
    edges = []
    for kind, capacity, usage, excess, x0, y0, x1, y1 in re.findall(pattern, text):
        edges.append((kind, int(excess), float(x0), float(y0), float(x1), float(y1)))
    count = text.count('violation type:')
    if count != len(edges):
        sys.exit(f'congestion map: parsed {len(edges)} of {count} entries in {path}')
    return edges


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('congestion')
    parser.add_argument('--out', required=True)
    parser.add_argument('--scale', type=float, default=3.0, help='pixels per um')
    parser.add_argument('--bin', type=float, default=5.0, help='cell density bin in um')
    parser.add_argument('--macro-size', action='append', default=[],
                        help='MASTER=WxH in um, for each macro master')
    args = parser.parse_args()

    sizes = {}
    for entry in args.macro_size:
        master, size = entry.split('=')
        width, height = size.split('x')
        sizes[master] = (float(width), float(height))

    print(f'congestion map: reading {args.def_file}')
    die, macros, pins, density = read_def(args.def_file, args.bin)
    if die is None:
        sys.exit('congestion map: no DIEAREA in the DEF')
    edges = read_congestion(args.congestion)
    print(f'congestion map: {len(macros)} macros, {len(pins)} pins, {len(edges)} congested edges, '
          f'{sum(e[1] for e in edges)} tracks over')

    scale = args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        px0 = max(0, int((x0 - die[0]) * scale))
        px1 = min(width, int((x1 - die[0]) * scale) + 1)
        py0 = max(0, int((die[3] - y1) * scale))
        py1 = min(height, int((die[3] - y0) * scale) + 1)
        for row in range(py0, py1):
            start = (row * width + px0) * 3
            pixels[start:start + (px1 - px0) * 3] = bytes(colour) * (px1 - px0)

    # shade standard-cell density
    peak = max(density.values()) if density else 1
    for (bx, by), count in density.items():
        level = int(235 - 150 * count / peak)
        fill(bx * args.bin, by * args.bin, (bx + 1) * args.bin, (by + 1) * args.bin, (level, level, 255))

    # draw macros
    for name, master, x, y in macros:
        if master not in sizes:
            sys.exit(f'congestion map: no size given for {master}')
        w, h = sizes[master]
        fill(x, y, x + w, y + h, (120, 120, 120))

    # mark pins
    for x, y in pins:
        fill(x - 0.4, y - 0.4, x + 0.4, y + 0.4, (0, 150, 0))

    # mark congested edges, one tile each, darker for more tracks over
    for kind, excess, x0, y0, x1, y1 in edges:
        colour = (255, 140, 0) if excess == 1 else (220, 0, 0) if excess == 2 else (120, 0, 0)
        grow = 0.6
        fill(x0 - grow, y0 - grow, x1 + grow, y1 + grow, colour)

    write_png(args.out, width, height, pixels)
    print(f'congestion map: wrote {args.out} ({width} x {height})')


if __name__ == '__main__':
    main()
