#!/usr/bin/env python3
# smf_top floorplan geometry

import argparse
import math
import re
import sys
from pathlib import Path

# Placement grid of ASAP7
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# Slices are placed on multiples of these steps, so that their rows, M5
# tracks and M4 tracks line up with the top's.
SLICE_STEP_X = 0.432
SLICE_STEP_Y = 2.160

SLICE_COUNT = 8
CONTROL_WIDTH = 20.0
TAP_WIDTH = 3.24
COMMAND_WIDTH = 2.16
COMMAND_HEIGHT = 30.0
SOURCE_WIDTH = 2.7
SIX_SOURCE_WIDTH = 4.32
REPEATER_GAP = 0.9
PORT_ROWS = 6
CHANNEL_WIDTH = 12.0
EAST_WIDTH = 6.0
EDGE_ROWS = 12
CORE_MARGIN_X = 0.864
CORE_MARGIN_Y = 1.080

# Rows keep this far from the slices, as MACRO_ROWS_HALO_X in config.mk
MACRO_HALO_X = 0.54

# Power grid
# M5 stripes feed the rows of the channels, the control strip and the edge
# bands; M8 and M9 run above the slices. The bump rows are the slices' drop
# rows, so their pitch must stay DROP_ROW_PITCH of the slice's config.mk.
M5_WIDTH = 0.312
M5_SPACING = 0.072
M5_PITCH = 2.16
M5_OFFSET = 1.5
BUMP_COLUMN_PITCH = 20.0
BUMP_ROW_PITCH = 40.0
BUMP_PAD = 12.0
M9_WIDTH = 2.0
M9_PITCH = 20.0
M9_SPACING = 3.0
M8_WIDTH = 2.0
M8_SPACING = 1.5
M8_EDGE_WIDTH = 0.6
M8_EDGE_SPACING = 1.0
DROP_CUT_ROWS = 2

# Via stacks of the channels and edge bands
# Seven cut rows give a 0.522 um M6 pad under a 2 um M8 strap, within the
# 0.64 um that M6 allows. Two cut columns keep the M2-to-M5 stacks small
# and their via names apart from the slice's (see pdn.tcl).
STACK_CUT_ROWS = 7
RAIL_CUT_COLUMNS = 2

# Global-route adjustment of M6
M6_ADJUSTMENT = 0.10


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def read_macro_size(lef_path, macro):
    text = Path(lef_path).read_text()
    found = re.search(r'MACRO\s+' + macro + r'\b(.*?)END\s+' + macro, text, re.S)
    if not found:
        sys.exit(f'floorplan.py: no MACRO {macro} in {lef_path}')
    size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', found.group(1))
    if not size:
        sys.exit(f'floorplan.py: MACRO {macro} in {lef_path} has no SIZE')
    return float(size.group(1)), float(size.group(2))


def derive(slice_width, slice_height):
    geometry = {}

    # Slice row and channels
    core_x0 = CORE_MARGIN_X
    core_y0 = CORE_MARGIN_Y
    slice_y0 = core_y0 + EDGE_ROWS * ROW_HEIGHT
    if abs(slice_y0 / SLICE_STEP_Y - round(slice_y0 / SLICE_STEP_Y)) > 1e-6:
        sys.exit(f'floorplan.py: slice row at y {slice_y0:.3f} is off the {SLICE_STEP_Y} grid')
    slice_pitch = snap_down(slice_width + CHANNEL_WIDTH, SLICE_STEP_X)
    channel = slice_pitch - slice_width
    if channel < 0.5 * CHANNEL_WIDTH:
        sys.exit(f'floorplan.py: channel of {channel:.3f} um is too narrow')
    first_x = snap_up(core_x0 + CONTROL_WIDTH, SLICE_STEP_X)
    slices = [(first_x + s * slice_pitch, slice_y0) for s in range(SLICE_COUNT)]
    slice_top = slice_y0 + slice_height

    # Core and die
    # The north rows start on the first row boundary above the slices.
    north_y0 = core_y0 + snap_up(slice_top - core_y0, ROW_HEIGHT)
    core_y1 = north_y0 + EDGE_ROWS * ROW_HEIGHT
    last_x1 = slices[-1][0] + slice_width
    core_x1 = core_x0 + snap_up(last_x1 + EAST_WIDTH - core_x0, SITE_WIDTH)
    die = (0.0, 0.0, core_x1 + CORE_MARGIN_X, core_y1 + CORE_MARGIN_Y)
    core = (core_x0, core_y0, core_x1, core_y1)
    geometry['die'] = die
    geometry['core'] = core
    geometry['slices'] = slices
    geometry['slice_size'] = (slice_width, slice_height)
    geometry['channel_width'] = channel

    # Placement regions
    # Each crossbar tap is fenced into the part of its channel next to its
    # slice, u_tap0 into the east part of the control strip, and the data
    # ports' buffers into the outer rows of the edge bands. The rest of each
    # channel and band stays free for repeaters and the control units. A tap
    # takes about 1,000 um of row length, a third of its 3.24 um fence, and
    # the crossbar's 2,048 repeaters in each channel about 2,000 um of the
    # rest. With the fence 6.48 um wide, legalization ran out of sites.
    taps = []
    for s in range(SLICE_COUNT):
        x1 = slices[s][0]
        taps.append((x1 - TAP_WIDTH, slice_y0, x1, slice_top))
    geometry['taps'] = taps

    # Crossbar source registers
    # The register of u_slice<s> sits in the channel east of it, those of
    # u_slice6 and u_slice7 in channel 6, and their copies for u_tap7 in
    # channel 7, each in a column beside the read pins. A column of
    # SOURCE_WIDTH holds two scan flops a row, and channel 6's three
    # registers take SIX_SOURCE_WIDTH, three flops a row. Repeaters take the
    # rest of the channel, from REPEATER_GAP east of the column. Channel 6
    # needs about 2,400 of them, launching every bus east to u_tap7 and the
    # buses of sources 5 to 7 west, which four a row just hold.
    def column(channel, y0, y1, width=SOURCE_WIDTH):
        x0 = snap_up(slices[channel - 1][0] + slice_width + MACRO_HALO_X, SITE_WIDTH)
        return (x0, slice_y0 + y0, x0 + width, slice_y0 + y1)
    middle = SLICE_COUNT // 2
    sources = []
    for channel in range(1, SLICE_COUNT):
        width = SIX_SOURCE_WIDTH if channel == SLICE_COUNT - 2 else SOURCE_WIDTH
        sources.append((channel, column(channel, 0.0, slice_height, width)))
    geometry['sources'] = sources
    geometry['repeater_gap'] = REPEATER_GAP

    # Commands at mid-strip
    # The step, pop and fill command registers each drive all eight slices,
    # so they sit where the farthest slice is four hops away, each in a
    # column east of a source register. The fill port takes the north end
    # of channel 4, below its pins. The step and pop registers take the
    # middle of channel 3, one hop nearer the walker and the operand ports in
    # the control strip, whose adders missed by 190 ps with four hops after
    # them, with the core reset synchronizer, which feeds every channel's
    # reset copy.
    command_height = snap_down(COMMAND_HEIGHT, ROW_HEIGHT)
    centre = slice_y0 + snap_down(slice_height / 2, ROW_HEIGHT)
    x0 = sources[middle - 2][1][2]
    geometry['broadcast'] = (x0, centre - command_height / 2, x0 + COMMAND_WIDTH, centre + command_height / 2)
    x0 = sources[middle - 1][1][2]
    top = slice_y0 + snap_down(slice_height, ROW_HEIGHT)
    geometry['fill_command'] = (x0, top - command_height, x0 + COMMAND_WIDTH, top)

    # Control strip
    # The control units stay west of u_tap0's fence, beside their pins. Left
    # free, the placer drew them 400 um east towards the command registers,
    # and the register crossing and the barrier update missed by 200 ps.
    geometry['control'] = (core_x0, core_y0, taps[0][0] - MACRO_HALO_X, core_y1)
    channel_x0 = slices[middle - 1][0] + slice_width
    geometry['fill_pins'] = (channel_x0 + 1.0, slices[middle][0] - 1.0)
    port_band = PORT_ROWS * ROW_HEIGHT
    geometry['south_rows'] = (first_x, core_y0, last_x1, core_y0 + port_band)
    geometry['north_rows'] = (first_x, core_y1 - port_band, last_x1, core_y1)

    # West pins, by interface from south to north
    groups = ['test', 'descriptor', 'barrier', 'core', 'apb']
    weights = {'test': 22, 'descriptor': 66, 'barrier': 16, 'core': 2, 'apb': 83}
    span = die[3] - 2 * 4.0
    total = sum(weights.values()) + 2 * len(groups)
    bands = []
    y = 4.0
    for name in groups:
        height = span * (weights[name] + 2) / total
        bands.append((name, y + span * 1 / total, y + height - span * 1 / total))
        y += height
    geometry['west_bands'] = bands

    geometry['north_west_end'] = (core_x0 + 1.0, first_x - 1.0)
    geometry['south_west_end'] = (core_x0 + 1.0, first_x - 1.0)

    # Bumps on a checkerboard of both supplies
    columns = int((die[2] - BUMP_PAD) // BUMP_COLUMN_PITCH) + 1
    rows = int((die[3] - BUMP_PAD) // BUMP_ROW_PITCH) + 1
    x_first = (die[2] - (columns - 1) * BUMP_COLUMN_PITCH) / 2
    y_first = (die[3] - (rows - 1) * BUMP_ROW_PITCH) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = 'VDD' if (row + column) % 2 == 0 else 'VSS'
            bumps.append((net, x_first + column * BUMP_COLUMN_PITCH, y_first + row * BUMP_ROW_PITCH))
    geometry['bumps'] = bumps

    # M9 straps in pairs every M9_PITCH, centred under the bump columns.
    # Offsets are those of the first strap's centre line.
    if abs(BUMP_COLUMN_PITCH / M9_PITCH - round(BUMP_COLUMN_PITCH / M9_PITCH)) > 1e-6:
        sys.exit(f'floorplan.py: bump columns every {BUMP_COLUMN_PITCH} um miss the M9 pairs every {M9_PITCH} um')
    m9_offset = (x_first - M9_SPACING / 2 - M9_WIDTH / 2) % M9_PITCH
    geometry['m5'] = {'width': M5_WIDTH, 'pitch': M5_PITCH, 'spacing': M5_SPACING, 'offset': M5_OFFSET}
    geometry['m9'] = {'width': M9_WIDTH, 'pitch': M9_PITCH, 'spacing': M9_SPACING,
                      'offset': m9_offset}

    # M8 rows: two pairs of straps under every bump row, which are also the
    # only rows where the grid drops into the slices, and one thin pair low
    # in each edge band, since pdngen wants a strap's centre plus its full
    # width inside the core. Each row is {first centre, width, spacing,
    # pairs}, VDD first.
    m8_rows = []
    for row in range(rows):
        centre = y_first + row * BUMP_ROW_PITCH
        first = centre - 1.5 * (M8_WIDTH + M8_SPACING)
        m8_rows.append((round(first, 3), M8_WIDTH, M8_SPACING, 2))
    for y_low in (core_y0, north_y0):
        m8_rows.append((round(y_low + M8_EDGE_WIDTH, 3), M8_EDGE_WIDTH, M8_EDGE_SPACING, 1))
    for first, width, spacing, pairs in m8_rows:
        last = first + (2 * pairs - 1) * (width + spacing)
        if first - width / 2 < core_y0 or last + width > core_y1:
            sys.exit(f'floorplan.py: M8 row at y {first} leaves the core')
    geometry['m8_rows'] = m8_rows
    geometry['drop_cut_rows'] = DROP_CUT_ROWS
    geometry['stack_cut_rows'] = STACK_CUT_ROWS
    geometry['rail_cut_columns'] = RAIL_CUT_COLUMNS
    geometry['m6_adjustment'] = M6_ADJUSTMENT
    return geometry


def box(values):
    return ' '.join(f'{v:.3f}' for v in values)


def write_tcl(geometry, path):
    lines = ['# smf_top floorplan geometry, written by flow/top/floorplan.py', '']
    lines.append(f'set ::floorplan(die) {{{box(geometry["die"])}}}')
    lines.append(f'set ::floorplan(core) {{{box(geometry["core"])}}}')
    lines.append(f'set ::floorplan(slice_size) {{{box(geometry["slice_size"])}}}')
    origins = ' '.join(f'{{{box(o)}}}' for o in geometry['slices'])
    lines.append(f'set ::floorplan(slices) {{{origins}}}')
    taps = ' '.join(f'{{{box(t)}}}' for t in geometry['taps'])
    lines.append(f'set ::floorplan(taps) {{{taps}}}')
    lines.append(f'set ::floorplan(broadcast) {{{box(geometry["broadcast"])}}}')
    lines.append(f'set ::floorplan(fill_command) {{{box(geometry["fill_command"])}}}')
    lines.append(f'set ::floorplan(control) {{{box(geometry["control"])}}}')
    sources = ' '.join(f'{{{channel} {box(b)}}}' for channel, b in geometry['sources'])
    lines.append(f'set ::floorplan(sources) {{{sources}}}')
    lines.append(f'set ::floorplan(repeater_gap) {geometry["repeater_gap"]:.3f}')
    lines.append(f'set ::floorplan(fill_pins) {{{box(geometry["fill_pins"])}}}')
    lines.append(f'set ::floorplan(south_rows) {{{box(geometry["south_rows"])}}}')
    lines.append(f'set ::floorplan(north_rows) {{{box(geometry["north_rows"])}}}')
    bands = ' '.join(f'{{{name} {low:.3f} {high:.3f}}}' for name, low, high in geometry['west_bands'])
    lines.append(f'set ::floorplan(west_bands) {{{bands}}}')
    lines.append(f'set ::floorplan(north_west_end) {{{box(geometry["north_west_end"])}}}')
    lines.append(f'set ::floorplan(south_west_end) {{{box(geometry["south_west_end"])}}}')
    for layer in ('m5', 'm9'):
        values = geometry[layer]
        lines.append(f'set ::floorplan({layer}) {{width {values["width"]:.3f} pitch {values["pitch"]:.3f} '
                     f'spacing {values["spacing"]:.3f} offset {values["offset"]:.3f}}}')
    rows = ' '.join(f'{{{first:.3f} {width:.3f} {spacing:.3f} {pairs}}}'
                    for first, width, spacing, pairs in geometry['m8_rows'])
    lines.append(f'set ::floorplan(m8_rows) {{{rows}}}')
    lines.append(f'set ::floorplan(drop_cut_rows) {geometry["drop_cut_rows"]}')
    lines.append(f'set ::floorplan(stack_cut_rows) {geometry["stack_cut_rows"]}')
    lines.append(f'set ::floorplan(rail_cut_columns) {geometry["rail_cut_columns"]}')
    lines.append(f'set ::floorplan(m6_adjustment) {geometry["m6_adjustment"]:.2f}')
    Path(path).write_text('\n'.join(lines) + '\n')


def write_make(geometry, path):
    text = ('# smf_top floorplan outline, written by flow/top/floorplan.py\n'
            f'export DIE_AREA = {box(geometry["die"])}\n'
            f'export CORE_AREA = {box(geometry["core"])}\n')
    Path(path).write_text(text)


def write_sources(geometry, path):
    # Each bump feeds its supply at three points along the M9 strap under the pad.
    lines = []
    m9 = geometry['m9']
    for net in ('VDD', 'VSS'):
        points = []
        for bump_net, x, y in geometry['bumps']:
            if bump_net != net:
                continue
            shift = -1 if net == 'VDD' else 1
            strap = x + shift * (m9['spacing'] / 2 + m9['width'] / 2)
            for dy in (-BUMP_PAD / 3, 0.0, BUMP_PAD / 3):
                points.append(f'["M9", {strap:.3f}, {y + dy:.3f}]')
        lines.append(f'sources.{net} = [\n  ' + ',\n  '.join(points) + ',\n]')
    Path(path).write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Derive the smf_top floorplan from the slice abstract.')
    parser.add_argument('--slice-lef', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    width, height = read_macro_size(args.slice_lef, 'smf_slice')
    print(f'floorplan.py: smf_slice is {width:.3f} x {height:.3f} um')
    geometry = derive(width, height)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(geometry, out / 'geometry.tcl')
    write_make(geometry, out / 'floorplan.mk')
    write_sources(geometry, out / 'sources.toml')
    die = geometry['die']
    print(f'floorplan.py: die {die[2]:.3f} x {die[3]:.3f} um, aspect {die[2] / die[3]:.2f}, '
          f'channels {geometry["channel_width"]:.3f} um, {len(geometry["bumps"])} bumps')
    print(f'floorplan.py: wrote {out}/geometry.tcl, floorplan.mk and sources.toml')


if __name__ == '__main__':
    main()
