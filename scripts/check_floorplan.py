#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets."""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUFFERS = ("BUF", "INV", "HB", "CKINV", "CKBUF")
CHECKS = ("utilization", "macros", "pins", "layers", "scan")


class Report:
    def __init__(self):
        self.failures = []

    def step(self, text):
        print(text, flush=True)

    def fail(self, text):
        self.failures.append(text)
        print(f"FAILED: {text}", flush=True)


def read_settings(path):
    """Plain assignments of a make file, without make's own functions."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Size in um and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None}
            elif name and len(words) >= 2 and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def statements(section):
    """The statements of a DEF section, each from '-' to ';'."""
    return [text.strip() for text in re.split(r";\s*\n", section) if text.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else None
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not scale or not area:
        raise ValueError("no UNITS or DIEAREA")
    design["die"] = tuple(int(value) / scale for value in area.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))
    design["rows"] = rows

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for item in statements(section("COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2), "status": status, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
    design["components"] = components

    pins = {}
    for item in statements(section("PINS")):
        name = item.split()[1].replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers,
                      "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None}
    design["pins"] = pins

    nets = {}
    wire_layers = set()
    for name in ("NETS", "SPECIALNETS"):
        for item in statements(section(name)):
            head, _, wiring = item.partition("+")
            words = head.split()
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
            if name == "NETS":
                nets[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
            wire_layers.update(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(M\d+|Pad)", wiring))
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    return design


def read_interface(path, title):
    """Edge of each port pattern from the list table under a section title."""
    lines = Path(path).read_text().splitlines()
    start = next((i for i, line in enumerate(lines[:-1])
                  if line.strip() == title and re.fullmatch(r"-+", lines[i + 1].strip())), None)
    if start is None:
        raise ValueError(f"no section '{title}' in {path}")
    rows, cells = [], None
    for line in lines[start + 2:]:
        if re.fullmatch(r"[-=~]{3,}", line.strip()):
            break
        if line.startswith("   * - "):
            cells = [line[7:].strip()]
            rows.append(cells)
        elif line.startswith("     - ") and cells is not None:
            cells.append(line[7:].strip())
        elif line.startswith("       ") and cells:
            cells[-1] += " " + line.strip()
        elif rows and line.strip() and not line.startswith(" "):
            break
    if not rows:
        raise ValueError(f"no table under '{title}'")
    header = rows[0]
    port, edge = header.index("Port"), header.index("Edge")
    edges = []
    for row in rows[1:]:
        names = [re.sub(r"\[.*?\]", "", name) for name in re.findall(r"``([^`]+)``", row[port])]
        if re.search(r"\band B\b", row[port]):
            names += [name.replace("_a_", "_b_") for name in names if "_a_" in name]
        side = row[edge].split(",")[0].split()[0].lower()
        channel = re.search(r"channel west of ``u_slice(\d)``", row[edge])
        place = f"channel {channel.group(1)}" if channel else ("west end" if "west end" in row[edge] else None)
        edges += [(name, (side, place)) for name in names]
    return edges


def place_of(x, slices):
    """Channel or end of the strip that holds an x coordinate."""
    if x < slices[0][0]:
        return "west end"
    for index in range(1, len(slices)):
        if slices[index - 1][1] <= x < slices[index][0]:
            return f"channel {index}"
    return None


def edge_of(point, die, tolerance=1.0):
    x, y = point
    x0, y0, x1, y1 = die
    sides = [side for side, near in (("west", x - x0), ("east", x1 - x), ("south", y - y0), ("north", y1 - y))
             if near <= tolerance]
    return sides[0] if len(sides) == 1 else None


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="flow folder of the level, such as slice")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", help="the level's flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--targets", help="the level's targets (default flow/LEVEL/floorplan.toml)")
    parser.add_argument("--interface", default=str(ROOT / "doc" / "interface.rst"))
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=CHECKS, help="run only these checks")
    args = parser.parse_args()

    report = Report()
    folder = ROOT / "flow" / args.level
    targets = tomllib.loads(Path(args.targets or folder / "floorplan.toml").read_text())
    settings = read_settings(args.settings or folder / "config.mk")
    masters = read_lef(args.lef)
    report.step(f"floorplan check of {args.level}: {args.def_file}")
    design = read_def(args.def_file)
    components = design["components"]
    report.step(f"  {len(components)} components, {len(design['pins'])} pins, {len(design['nets'])} nets")

    # Core from the rows
    if not design["rows"]:
        report.fail("the DEF has no rows")
        return finish(report)
    core = (min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
            max(row[1] + row[3] * row[4] for row in design["rows"]),
            max(row[2] for row in design["rows"]) + masters_height(masters, design["rows"][0][0]))

    # Utilization
    cell_area = macro_area = 0.0
    unknown = set()
    macros = {}
    for name, component in components.items():
        master = masters.get(component["master"])
        if not master or not master["size"]:
            unknown.add(component["master"])
            continue
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
            macros[name] = component | {"size": (width, height)}
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", component["master"]):
            cell_area += width * height
    if unknown:
        report.fail(f"no LEF size for {', '.join(sorted(unknown))}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    goal, tolerance = targets["utilization"], targets["utilization_tolerance"]
    if "utilization" in args.only:
        report.step(f"  utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                    f"core {core_area:.0f} um2), target {100 * goal:.0f}% +- {100 * tolerance:.0f}")
        if abs(utilization - goal) > tolerance:
            report.fail(f"utilization {100 * utilization:.1f}% is more than {100 * tolerance:.0f} points off "
                        f"{100 * goal:.0f}%")

    # Macros: orientation, inside the core, on the site grid and behind a keep-out
    if "macros" in args.only:
        site = min(row[4] for row in design["rows"])
        row_height = masters_height(masters, design["rows"][0][0])
        halo = targets["halo_um"]
        boxes = {}
        for name, macro in macros.items():
            width, height = macro["size"]
            if macro["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
            boxes[name] = box
            orient = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90"}.get(macro["orient"], macro["orient"])
            if orient not in targets["orientations"]:
                report.fail(f"macro {name} is {orient}, not one of {', '.join(targets['orientations'])}")
            if macro["status"] not in ("FIXED", "COVER"):
                report.fail(f"macro {name} is {macro['status']}, not fixed")
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                report.fail(f"macro {name} at ({box[0]:.3f}, {box[1]:.3f}) lies outside the core")
            for offset, step, axis in ((box[0] - core[0], site, "x"), (box[1] - core[1], row_height, "y")):
                if abs(offset / step - round(offset / step)) > 1e-6:
                    report.fail(f"macro {name} is off the {axis} grid of {step} um")
        names = sorted(boxes)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                a, b = boxes[first], boxes[second]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    report.fail(f"macros {first} and {second} overlap")
        intruders = 0
        for name, component in components.items():
            master = masters.get(component["master"])
            if name in macros or not master or not master["size"]:
                continue
            width, height = master["size"]
            for macro, box in boxes.items():
                if (component["x"] < box[2] + halo and box[0] - halo < component["x"] + width
                        and component["y"] < box[3] + halo and box[1] - halo < component["y"] + height):
                    intruders += 1
                    if intruders <= 10:
                        report.step(f"  {name} lies within {halo} um of {macro}")
        report.step(f"  {len(macros)} macros, {intruders} cells inside their keep-outs")
        if intruders:
            report.fail(f"{intruders} cells lie inside the {halo} um macro keep-outs")
        for setting in ("MACRO_PLACE_HALO", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
            values = settings.get(setting, "").split()
            if not values or any(float(value) < halo for value in values):
                report.fail(f"setting {setting} = '{settings.get(setting, '')}' keeps less than {halo} um")

    # Pins on their edges
    if "pins" in args.only:
        sections = targets["interface_section"]
        edges = [edge for title in ([sections] if isinstance(sections, str) else sections)
                 for edge in read_interface(args.interface, title)]
        seen = {pattern: False for pattern, _ in edges}
        slices = sorted((component["x"], component["x"] + masters[component["master"]]["size"][0])
                        for name, component in components.items()
                        if re.fullmatch(r"u_slice\d", name) and component["master"] in masters)
        misplaced = 0
        for pin, data in sorted(design["pins"].items()):
            if data["use"] in ("POWER", "GROUND"):
                continue
            base = re.sub(r"\[\d+\]$", "", pin)
            exact = [where for pattern, where in edges if pattern == base]
            wanted = exact[0] if exact else next((where for pattern, where in edges if fnmatch.fnmatchcase(base, pattern)), None)
            if wanted is None:
                report.fail(f"pin {pin} has no edge in the interface table")
                continue
            for pattern, _ in edges:
                if fnmatch.fnmatchcase(base, pattern):
                    seen[pattern] = True
            side = edge_of(data["place"], design["die"]) if data["place"] else None
            wanted_side, wanted_place = wanted
            place = place_of(data["place"][0], slices) if data["place"] and slices else None
            if side != wanted_side or (wanted_place and side in ("north", "south") and place != wanted_place):
                misplaced += 1
                if misplaced <= 10:
                    report.step(f"  pin {pin} is on the {side or 'no'} edge at the {place or 'slices'}, "
                                f"not {wanted_side}{', ' + wanted_place if wanted_place else ''}")
        missing = [pattern for pattern, found in seen.items() if not found]
        report.step(f"  {len(design['pins'])} pins, {misplaced} off their edge")
        if misplaced:
            report.fail(f"{misplaced} pins are off the edge that the interface gives")
        if missing:
            report.fail(f"ports of the interface table missing from the layout: {', '.join(missing)}")

    # Routing layers
    if "layers" in args.only:
        top = layer_number(targets["top_layer"])
        if layer_number(settings.get("MAX_ROUTING_LAYER", "M99")) > top:
            report.fail(f"setting MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')} is above {targets['top_layer']}")
        for setting in ("IO_PLACER_H", "IO_PLACER_V", "MIN_CLK_ROUTING_LAYER"):
            if setting in settings and layer_number(settings[setting]) > top:
                report.fail(f"setting {setting} = {settings[setting]} is above {targets['top_layer']}")
        above = sorted({layer for data in design["pins"].values() for layer in data["layers"] if layer_number(layer) > top}
                       | {layer for layer in design["wire_layers"] if layer_number(layer) > top})
        report.step(f"  layers of pins and wires: nothing above {targets['top_layer']}" if not above
                    else f"  layers above {targets['top_layer']}: {', '.join(above)}")
        if above:
            report.fail(f"pins or wires on {', '.join(above)}, above {targets['top_layer']}")

    if "scan" in args.only:
        check_chains(report, design, targets["scan"])
    return finish(report)


def masters_height(masters, site):
    """Row height: the height of the tap cell, which is one row."""
    heights = [master["size"][1] for name, master in masters.items()
               if name.startswith("TAPCELL") and master["size"]]
    return min(heights) if heights else 0.27


def check_chains(report, design, scan):
    """Trace each chain from scan_in through buffers to scan_out."""
    components, nets = design["components"], design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_net[connection] = net

    def is_scan(inst):
        return any(fnmatch.fnmatchcase(components[inst]["master"], pattern) for pattern in scan["cells"])

    def next_stops(net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        stops, pending, visited = [], [net], set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    stops.append(("PIN", pin))
                elif inst not in components:
                    continue
                elif pin == "SI" and is_scan(inst):
                    stops.append((inst, pin))
                elif components[inst]["master"].startswith(BUFFERS) and pin == "A":
                    output = pin_net.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return stops

    members = {}
    lengths = []
    for chain in range(scan["chains"]):
        start = pin_net.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            report.fail(f"scan chain {chain}: scan_in[{chain}] drives nothing")
            continue
        length, net, end = 0, start, None
        while net is not None:
            stops = [stop for stop in next_stops(net) if stop != ("PIN", f"scan_in[{chain}]")]
            flops = [inst for inst, pin in stops if inst != "PIN"]
            ports = [pin for inst, pin in stops if inst == "PIN" and pin.startswith("scan_out")]
            if len(flops) > 1:
                report.fail(f"scan chain {chain} forks after {length} flops")
                break
            if flops:
                flop = flops[0]
                if flop in members:
                    report.fail(f"scan chain {chain} reaches {flop} of chain {members[flop]} again")
                    break
                members[flop] = chain
                length += 1
                net = pin_net.get((flop, "QN")) or pin_net.get((flop, "Q"))
                continue
            end = ports[0] if ports else None
            break
        if end != f"scan_out[{chain}]":
            report.fail(f"scan chain {chain} ends at {end or 'nothing'} after {length} flops, not at scan_out[{chain}]")
        report.step(f"  scan chain {chain}: {length} flops")
        lengths.append(length)

    registers = {name for name, component in components.items()
                 if any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in scan["registers"])}
    unchained = sorted(name for name in registers - set(members)
                       if not any(fnmatch.fnmatchcase(name, pattern) for pattern in scan["unchained"]))
    report.step(f"  {len(registers)} registers, {len(members)} on chains")
    if unchained:
        report.fail(f"{len(unchained)} registers are on no chain, such as {unchained[0]}")
    if lengths:
        margin = max(1, math.ceil(scan["balance_pct"] / 100 * sum(lengths) / len(lengths)))
        if max(lengths) - min(lengths) > margin:
            report.fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {margin} flops")


def finish(report):
    if report.failures:
        print(f"floorplan check: {len(report.failures)} failures")
        return 1
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, AttributeError, tomllib.TOMLDecodeError) as error:
        print(f"FAILED: cannot read the inputs: {error!r}")
        sys.exit(1)
