#!/usr/bin/env python3
# M6 track budget over the slices

import argparse
import re
import sys
from pathlib import Path

M6_WIDTH = 0.032
M6_SPACING = 0.032


class BadInput(Exception):
    pass


def sections(text):
    found = {}
    for name in ('VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
        match = re.search(r'^\s*' + name + r'\s+(\d+)\s*;(.*?)^\s*END\s+' + name + r'\b', text, re.S | re.M)
        if not match:
            raise BadInput(f'no {name} section')
        found[name] = (int(match.group(1)), match.group(2))
    return found


def statements(body):
    # Each entry starts with '-' and ends with ';' at the end of a line.
    parts = re.split(r';\s*\n', body)
    return [' '.join(part.split()) for part in parts if part.strip()]


def read_vias(body, scale):
    vias = {}
    for entry in statements(body):
        if not entry.startswith('- '):
            raise BadInput(f'unreadable via: {entry[:60]}')
        name = entry.split()[1]
        rects = {}
        for layer, x0, y0, x1, y1 in re.findall(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry):
            rects.setdefault(layer, []).append(tuple(int(v) / scale for v in (x0, y0, x1, y1)))
        if 'VIARULE' in entry:
            fields = {}
            for part in entry.split(' + ')[1:]:
                words = part.split()
                fields[words[0]] = words[1:]
            for key in ('CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE', 'ROWCOL'):
                if key not in fields:
                    raise BadInput(f'via {name} lacks {key}')
            if set(fields) & {'OFFSET', 'ORIGIN', 'PATTERN'}:
                raise BadInput(f'via {name} has an offset, origin or pattern, which this script does not read')
            cut_x, cut_y = (int(v) / scale for v in fields['CUTSIZE'])
            bottom, _, top = fields['LAYERS']
            space_x, space_y = (int(v) / scale for v in fields['CUTSPACING'])
            bottom_x, bottom_y, top_x, top_y = (int(v) / scale for v in fields['ENCLOSURE'])
            rows, columns = (int(v) for v in fields['ROWCOL'])
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            rects.setdefault(bottom, []).append((-width / 2 - bottom_x, -height / 2 - bottom_y,
                                                 width / 2 + bottom_x, height / 2 + bottom_y))
            rects.setdefault(top, []).append((-width / 2 - top_x, -height / 2 - top_y,
                                              width / 2 + top_x, height / 2 + top_y))
        elif not rects:
            raise BadInput(f'via {name} has neither a rule nor rectangles')
        vias[name] = rects
    return vias


def read_components(body, scale):
    components = {}
    for entry in statements(body):
        match = re.match(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', entry)
        if not match:
            if '+ UNPLACED' in entry:
                raise BadInput(f'component {entry.split()[1]} is not placed')
            raise BadInput(f'unreadable component: {entry[:60]}')
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale, orient)
    return components


def read_pins(body, scale):
    pins = {}
    for entry in statements(body):
        name = entry.split()[1]
        match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
        if not match:
            raise BadInput(f'pin {name} is not placed')
        pins[name] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
    return pins


def read_nets(body):
    nets = {}
    for entry in statements(body):
        if not entry.startswith('- '):
            raise BadInput(f'unreadable net: {entry[:60]}')
        name = entry.split()[1]
        head = entry.split('+', 1)[0]
        nets[name] = re.findall(r'\( (\S+) (\S+) \)', head)
    return nets


def read_special_shapes(body, vias, scale):
    # M6 shapes of the supply nets: wires and via parts
    shapes = []
    for entry in statements(body):
        for layer, rest in re.findall(r'(?:ROUTED|NEW) (\S+) (.*?)(?= NEW |$)', entry):
            width_match = re.match(r'(\d+)', rest)
            if not width_match:
                raise BadInput(f'unreadable supply route on {layer}: {rest[:60]}')
            width = int(width_match.group(1)) / scale
            points = re.findall(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)', rest)
            via = re.search(r'\) (\S+)\s*$', rest)
            coordinates = []
            for x, y in points:
                x = coordinates[-1][0] if x == '*' else int(x) / scale
                y = coordinates[-1][1] if y == '*' else int(y) / scale
                coordinates.append((x, y))
            if via and via.group(1) not in ('(', ')') and not via.group(1).startswith('('):
                name = via.group(1)
                if name not in vias:
                    raise BadInput(f'supply via {name} is not defined in VIAS')
                x, y = coordinates[-1]
                for x0, y0, x1, y1 in vias[name].get('M6', []):
                    shapes.append((x + x0, y + y0, x + x1, y + y1))
            elif layer == 'M6' and len(coordinates) == 2:
                (xa, ya), (xb, yb) = coordinates
                shapes.append((min(xa, xb) - (width / 2 if ya == yb else 0), min(ya, yb) - (width / 2 if xa == xb else 0),
                               max(xa, xb) + (width / 2 if ya == yb else 0), max(ya, yb) + (width / 2 if xa == xb else 0)))
    return shapes


def read_macro_pins(lef_path, macro):
    text = Path(lef_path).read_text()
    block = re.search(r'MACRO\s+' + macro + r'\b(.*?)\nEND\s+' + macro, text, re.S)
    if not block:
        raise BadInput(f'no MACRO {macro} in {lef_path}')
    size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', block.group(1))
    if not size:
        raise BadInput(f'MACRO {macro} has no SIZE')
    pins = {}
    for name, body in re.findall(r'\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1', block.group(1), re.S):
        rect = re.search(r'RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)', body)
        if rect:
            x0, y0, x1, y1 = (float(v) for v in rect.groups())
            pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        raise BadInput(f'MACRO {macro} has no pins')
    return (float(size.group(1)), float(size.group(2))), pins


def transform(orient, size, x, y):
    width, height = size
    if orient == 'N':
        return x, y
    if orient == 'FN':
        return width - x, y
    if orient == 'S':
        return width - x, height - y
    if orient == 'FS':
        return x, height - y
    raise BadInput(f'orientation {orient} of a slice is not read by this script')


def m6_tracks(text, scale):
    match = re.search(r'TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M6\b', text)
    if not match:
        raise BadInput('no M6 tracks in the DEF')
    start, count, step = (int(v) for v in match.groups())
    return start / scale, count, step / scale


def budget(def_path, lef_path, adjustment):
    text = Path(def_path).read_text()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        raise BadInput('no UNITS DISTANCE MICRONS')
    scale = int(units.group(1))
    parts = sections(text)
    vias = read_vias(parts['VIAS'][1], scale)
    components = read_components(parts['COMPONENTS'][1], scale)
    pins = read_pins(parts['PINS'][1], scale)
    nets = read_nets(parts['NETS'][1])
    if len(nets) != parts['NETS'][0]:
        raise BadInput(f'NETS announces {parts["NETS"][0]} nets, {len(nets)} were read')
    if len(components) != parts['COMPONENTS'][0]:
        raise BadInput(f'COMPONENTS announces {parts["COMPONENTS"][0]}, {len(components)} were read')
    shapes = read_special_shapes(parts['SPECIALNETS'][1], vias, scale)
    size, macro_pins = read_macro_pins(lef_path, 'smf_slice')
    track_start, track_count, track_step = m6_tracks(text, scale)

    slices = sorted((x, name) for name, (master, x, y, orient) in components.items() if master == 'smf_slice')
    if len(slices) != 8:
        raise BadInput(f'expected 8 placed smf_slice instances, found {len(slices)}')
    boxes = []
    for x, name in slices:
        master, x, y, orient = components[name]
        boxes.append((name, x, y, x + size[0], y + size[1]))

    # Place each net's pins along x
    print(f'm6_budget: {len(nets)} nets, {len(components)} components, {len(shapes)} M6 supply shapes', file=sys.stderr)
    spans = []
    for name, connections in nets.items():
        xs = []
        crossbar = False
        for owner, pin in connections:
            if owner == 'PIN':
                if pin not in pins:
                    raise BadInput(f'net {name} names the unplaced or unknown pin {pin}')
                xs.append(pins[pin][0])
                continue
            if owner not in components:
                raise BadInput(f'net {name} names the unknown component {owner}')
            master, x, y, orient = components[owner]
            if master == 'smf_slice':
                if pin not in macro_pins:
                    raise BadInput(f'net {name} names the unknown slice pin {pin}')
                px, _ = transform(orient, size, *macro_pins[pin])
                xs.append(x + px)
                crossbar = crossbar or pin.startswith('rd_')
            else:
                xs.append(x)
                crossbar = crossbar or re.match(r'u_tap\d+/', owner) is not None
        if len(xs) >= 2:
            spans.append((min(xs), max(xs), crossbar))

    # Count each cut over the middle of a slice
    rows = []
    for name, x0, y0, x1, y1 in boxes:
        cut = (x0 + x1) / 2
        crossing = [crossbar for low, high, crossbar in spans if low < cut < high]
        tracks = [track_start + i * track_step for i in range(track_count)
                  if y0 + M6_WIDTH / 2 <= track_start + i * track_step <= y1 - M6_WIDTH / 2]
        reach = M6_WIDTH / 2 + M6_SPACING
        blocking = [(sy0 - reach, sy1 + reach) for sx0, sy0, sx1, sy1 in shapes if sx1 > x0 and sx0 < x1]
        blocked = sum(1 for track in tracks if any(low < track < high for low, high in blocking))
        free = len(tracks) - blocked
        usable = int(free * (1 - adjustment))
        rows.append((name, cut, len(crossing), sum(crossing), len(tracks), blocked, free, usable))
    return rows


def main():
    parser = argparse.ArgumentParser(description='Count the nets that cross each slice against the M6 tracks over it.')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--slice-lef', required=True)
    parser.add_argument('--adjustment', type=float, default=None,
                        help='global-route adjustment of M6 over the slices; default from --geometry')
    parser.add_argument('--geometry', help='geometry.tcl of the floorplan, for the adjustment')
    parser.add_argument('--max-use', type=float, default=0.85, help='highest demand over usable tracks that passes')
    args = parser.parse_args()

    adjustment = args.adjustment
    if adjustment is None:
        if not args.geometry:
            sys.exit('m6_budget: give --adjustment or --geometry')
        match = re.search(r'set ::floorplan\(m6_adjustment\) ([\d.]+)', Path(args.geometry).read_text())
        if not match:
            sys.exit(f'm6_budget: no m6_adjustment in {args.geometry}')
        adjustment = float(match.group(1))
    try:
        rows = budget(args.def_path, args.slice_lef, adjustment)
    except (BadInput, OSError) as error:
        sys.exit(f'm6_budget: {args.def_path}: {error}')

    print(f'M6 over the slices at an adjustment of {adjustment:.2f}')
    print(f'{"cut over":<10} {"x um":>7} {"nets":>6} {"crossbar":>9} {"other":>6} {"tracks":>7} '
          f'{"drops":>6} {"free":>6} {"usable":>7} {"use":>6}')
    worst = 0.0
    for name, cut, nets, crossbar, tracks, blocked, free, usable in rows:
        use = nets / usable if usable else float('inf')
        worst = max(worst, use)
        print(f'{name:<10} {cut:7.1f} {nets:6d} {crossbar:9d} {nets - crossbar:6d} {tracks:7d} '
              f'{blocked:6d} {free:6d} {usable:7d} {100 * use:5.1f}%')
    if worst > args.max_use:
        print(f'm6_budget: FAIL, the worst cut uses {100 * worst:.1f}% of its usable tracks, '
              f'above {100 * args.max_use:.0f}%')
        sys.exit(1)
    print(f'm6_budget: pass, the worst cut uses {100 * worst:.1f}% of its usable tracks')


if __name__ == '__main__':
    main()
