#!/usr/bin/env python3
"""Slice IR feed points at the top's drop straps."""

import argparse
import re
import sys
from pathlib import Path


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*export\s+(DROP_\w+)\s*=\s*(\S+)', line)
        if match:
            values[match.group(1)] = float(match.group(2))
    needed = ['DROP_ROW_FIRST', 'DROP_ROW_PITCH', 'DROP_ROW_COUNT', 'DROP_STRAP_PITCH', 'DROP_STRAP_COUNT']
    missing = [name for name in needed if name not in values]
    if missing:
        sys.exit(f'slice_ir_sources: {path} lacks {" ".join(missing)}')
    return values


def strap_rows(config):
    # Straps alternate VDD, VSS, VDD, VSS within a drop row
    rows = {'VDD': [], 'VSS': []}
    for row in range(int(config['DROP_ROW_COUNT'])):
        for strap in range(int(config['DROP_STRAP_COUNT'])):
            y = config['DROP_ROW_FIRST'] + row * config['DROP_ROW_PITCH'] + strap * config['DROP_STRAP_PITCH']
            rows['VDD' if strap % 2 == 0 else 'VSS'].append(y)
    return rows


def top_strap_rows(path, height):
    # M8 straps of the top over the slice row, in slice coordinates
    text = Path(path).read_text()
    found = {}
    for name in ('slices', 'm8_rows'):
        match = re.search(r'set ::floorplan\(' + name + r'\) \{(.*)\}\s*$', text, re.M)
        if not match:
            sys.exit(f'slice_ir_sources: {path} lacks {name}')
        found[name] = [[float(value) for value in group.split()] for group in re.findall(r'\{([^{}]*)\}', match.group(1))]
    slice_y = found['slices'][0][1]
    rows = {'VDD': [], 'VSS': []}
    for first, width, spacing, pairs in found['m8_rows']:
        for strap in range(int(2 * pairs)):
            y = first + strap * (width + spacing) - slice_y
            if 0.0 < y < height:
                rows['VDD' if strap % 2 == 0 else 'VSS'].append(round(y, 3))
    return rows


def read_stripes(path, layer):
    text = Path(path).read_text()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        sys.exit(f'slice_ir_sources: no UNITS line in {path}')
    scale = float(units.group(1))
    section = re.search(r'^SPECIALNETS.*?^END SPECIALNETS', text, re.S | re.M)
    if not section:
        sys.exit(f'slice_ir_sources: no SPECIALNETS in {path}')
    stripes = {'VDD': [], 'VSS': []}
    net = None
    pattern = re.compile(r'(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)')
    for line in section.group(0).splitlines():
        start = re.match(r'\s*-\s+(\S+)', line)
        if start:
            net = start.group(1)
        match = pattern.search(line)
        if not match or net not in stripes or match.group(1) != layer:
            continue
        x0, y0 = int(match.group(2)), int(match.group(3))
        x1 = x0 if match.group(4) == '*' else int(match.group(4))
        y1 = y0 if match.group(5) == '*' else int(match.group(5))
        if x0 != x1:
            continue
        stripes[net].append((x0 / scale, min(y0, y1) / scale, max(y0, y1) / scale))
    return stripes


def main():
    parser = argparse.ArgumentParser(description='Write the slice IR feed points where the top drops into the slice.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--layer', default='M5')
    parser.add_argument('--geometry', help="the top's geometry.tcl, whose M8 straps must be the drop straps of --config")
    parser.add_argument('--height', type=float, default=203.04, help='slice height in um')
    args = parser.parse_args()

    rows = strap_rows(read_config(args.config))
    if args.geometry:
        top = top_strap_rows(args.geometry, args.height)
        for net in ('VDD', 'VSS'):
            if sorted(top[net]) != sorted(round(y, 3) for y in rows[net]):
                sys.exit(f'slice_ir_sources: the top drops {net} at {sorted(top[net])}, '
                         f'but {args.config} keeps the pins off {sorted(round(y, 3) for y in rows[net])}')
        print(f'slice_ir_sources: the top\'s M8 straps in {args.geometry} are the drop straps of {args.config}',
              file=sys.stderr)
    stripes = read_stripes(args.def_file, args.layer)
    print(f'# Written by scripts/slice_ir_sources.py from {args.config} and the slice DEF')
    for net in ('VDD', 'VSS'):
        points = []
        for x, low, high in sorted(stripes[net]):
            for y in rows[net]:
                if low <= y <= high:
                    points.append(f'["{args.layer}", {x:.3f}, {y:.3f}]')
        if not points:
            sys.exit(f'slice_ir_sources: no {args.layer} stripe of {net} crosses a drop strap')
        print(f'sources.{net} = [\n  ' + ',\n  '.join(points) + ',\n]')
        print(f'slice_ir_sources: {net} fed at {len(points)} points on {len(stripes[net])} stripe segments',
              file=sys.stderr)


if __name__ == '__main__':
    main()
