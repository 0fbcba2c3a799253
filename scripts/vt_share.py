#!/usr/bin/env python3
"""Share of SLVT cells in the final netlists of each level and of the chip."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path, top):
    """Standard cells by flavour, and the instances of other modules, in a level's own netlist."""
    modules = netlist.read([path])
    if top not in modules:
        raise netlist.NetlistError(f"{path} has no module {top}")
    flavours = {"R": 0, "L": 0, "SL": 0}
    blocks = {}
    for instance in modules[top].instances:
        match = CELL.search(instance.cell)
        if match and not PHYSICAL.match(instance.cell):
            flavours[match.group(1)] += 1
        elif not match:
            blocks[instance.cell] = blocks.get(instance.cell, 0) + 1
    return flavours, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="the slice's final netlist")
    parser.add_argument("--top", help="the top's final netlist")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    args = parser.parse_args()

    print(f"SLVT share, at most {args.limit:g}% of the cells of each level and of the chip")
    rows, failures = [], []
    levels = {}
    for name, path, top in (("slice", args.slice, "smf_slice"), ("top", args.top, "smf_top")):
        if path is None:
            continue
        if not Path(path).is_file():
            failures.append(f"{name}: {path} is missing")
            continue
        levels[name] = count(path, top)
        flavours, _ = levels[name]
        rows.append((name, flavours))
    if "slice" in levels and "top" in levels:
        slices = levels["top"][1].get("smf_slice", 0)
        if slices != 8:
            failures.append(f"the top holds {slices} slices, not 8")
        chip = {flavour: levels["top"][0][flavour] + slices * levels["slice"][0][flavour] for flavour in ("R", "L", "SL")}
        rows.append((f"chip ({slices} slices)", chip))

    print(f"  {'netlist':<18} {'cells':>8} {'LVT':>8} {'RVT':>7} {'SLVT':>7} {'share':>7}")
    for name, flavours in rows:
        total = sum(flavours.values())
        if not total:
            failures.append(f"{name}: no standard cells found")
            continue
        share = 100.0 * flavours["SL"] / total
        print(f"  {name:<18} {total:>8} {flavours['L']:>8} {flavours['R']:>7} {flavours['SL']:>7} {share:6.2f}%")
        if share > args.limit:
            failures.append(f"{name}: {share:.2f}% SLVT cells, above {args.limit:g}%")
    for failure in failures:
        print(f"FAILED: {failure}")
    print(f"SLVT share: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, netlist.NetlistError) as error:
        print(f"FAILED: {error}")
        print("SLVT share: FAIL")
        sys.exit(1)
