#!/usr/bin/env python3
"""Design descriptions of the ECO revision, on the patched copy of the sources."""

import argparse
import json
import sys
from pathlib import Path

# The bench holds twelve runs at most: the two seed repeats of the reset runs
# make room for the ECO runs.
DROPPED_RUNS = ("+test=reset_core +seed=3", "+test=reset_apb +seed=4")
ECO_RUNS = ("+test=eco_arbiter", "+test=eco_flag")


def moved(path, source):
    first = path.split("/", 1)[0]
    if first in ("rtl", "tb") or path == "tests/cases":
        return str(Path(source) / path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy holding rtl/, tb/ and tests/cases/")
    parser.add_argument("--out", required=True, help="folder for the descriptions")
    parser.add_argument("designs", nargs="+", help="base descriptions, designs/NAME.json")
    arguments = parser.parse_args()

    for name in arguments.designs:
        design = json.loads(Path(name).read_text())
        design["files"] = [moved(path, arguments.source) for path in design["files"]]
        bench = design["bench"]
        bench["files"] = [moved(path, arguments.source) for path in bench["files"]]
        bench["inc"] = [moved(path, arguments.source) for path in bench["inc"]]
        runs = [run for run in bench["plusargs"] if run not in DROPPED_RUNS]
        bench["plusargs"] = runs + list(ECO_RUNS)
        if len(bench["plusargs"]) > 12:
            print("%s: %d bench runs, at most 12 are allowed" % (name, len(bench["plusargs"])))
            return 1
        out = Path(arguments.out) / Path(name).name
        out.write_text(json.dumps(design, indent=2) + "\n")
        print("wrote %s with %d RTL files and %d bench runs" % (out, len(design["files"]),
                                                               len(bench["plusargs"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
