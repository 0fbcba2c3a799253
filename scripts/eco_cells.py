#!/usr/bin/env python3
"""Cells that an ECO adds, removes, resizes and moves, against its 1% limit."""

import argparse
import re
import sys
from pathlib import Path

# Filler, tap and decap cells are physical only: an ECO clears and refills
# them, and the level's cell count leaves them out.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def components(path):
    """Instance name to (master, location and orientation) of a DEF's logic cells."""
    text = Path(path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit("eco_cells: %s has no COMPONENTS section" % path)
    cells = {}
    for match in COMPONENT.finditer(text[text.find(";", start) + 1:end]):
        name, master, rest = match.groups()
        if PHYSICAL.match(master):
            continue
        place = PLACEMENT.search(rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level, for the report")
    parser.add_argument("--base", required=True, help="DEF of the routed base")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--limit", type=float, default=1.0, help="percent of the base's cells (default 1)")
    parser.add_argument("--list", help="file for the names of every changed cell")
    arguments = parser.parse_args()

    base = components(arguments.base)
    eco = components(arguments.eco)
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = set(base) & set(eco)
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    moved = sorted(name for name in kept if base[name][1] != eco[name][1])
    changed = len(added) + len(moved) + len(set(resized) - set(moved))
    allowed = int(len(base) * arguments.limit / 100.0)

    print("%s: %d cells in the base, without filler, tap and decap cells" % (arguments.level, len(base)))
    print("  %-10s %6d" % ("added", len(added)))
    print("  %-10s %6d" % ("removed", len(removed)))
    print("  %-10s %6d" % ("resized", len(resized)))
    print("  %-10s %6d" % ("moved", len(moved)))
    print("The limit is taken of the base's %d cells: at most %d (%.1f%%) may be added, moved "
          "or resized, and %d are (%.2f%%)." % (len(base), allowed, arguments.limit, changed,
                                                 100.0 * changed / len(base)))
    if arguments.list:
        lines = ["%s %s" % (kind, name) for kind, names in
                 (("added", added), ("removed", removed), ("resized", resized), ("moved", moved))
                 for name in names]
        Path(arguments.list).write_text("\n".join(lines) + "\n")
    if changed > allowed:
        print("FAILED: %d changed cells, above %d" % (changed, allowed))
        return 1
    print("passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
