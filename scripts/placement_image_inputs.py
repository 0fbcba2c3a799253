#!/usr/bin/env python3
"""Copies of a DEF and of a block's LEF for a placement picture.

The DEF loses its special nets, supply pins, routing and tap, filler and
decap cells, and the block's LEF its
pin shapes and obstructions, so that only the cells, the macros' outlines
and the block's outline are drawn."""

import argparse
import re
from pathlib import Path


def strip_def(text):
    text = re.sub(r"\nSPECIALNETS \d+ ;.*?\nEND SPECIALNETS", "\nSPECIALNETS 0 ;\nEND SPECIALNETS", text, flags=re.S)
    text = re.sub(r"\n\s+\+ ROUTED .*?(?=;)", "\n", text, flags=re.S)

    # Drop the supply pins, which cover the block with stripes
    found = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    kept = [item for item in found.group(1).split(";")
            if item.strip() and not re.search(r"\+\s*USE\s+(POWER|GROUND)", item)]
    text = text[:found.start()] + f"\nPINS {len(kept)} ;" + ";".join(kept) + ";\nEND PINS" + text[found.end():]

    # Drop the tap, filler and decap cells
    found = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    kept = [item for item in found.group(1).split(";")
            if item.strip() and not re.match(r"\s*-\s+\S+\s+(TAPCELL|FILLER|DECAP)", item)]
    section = f"\nCOMPONENTS {len(kept)} ;" + ";".join(kept) + ";\nEND COMPONENTS"
    return text[:found.start()] + section + text[found.end():]


def strip_lef(text, macro):
    found = re.search(r"(MACRO\s+" + macro + r"\b.*?END\s+" + macro + r")", text, re.S)
    if not found:
        raise SystemExit(f"placement_image_inputs.py: no MACRO {macro}")
    body = found.group(1)
    body = re.sub(r"\n\s*OBS\b.*?\n\s*END\b", "", body, flags=re.S)
    body = re.sub(r"\n(\s*)PORT\b.*?\n\s*END\b", r"\n\1PORT\n\1END", body, flags=re.S)
    return text[:found.start()] + body + text[found.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "layout.def").write_text(strip_def(Path(args.def_file).read_text()))
    for lef, macro in zip(args.lef, args.macro):
        (out / f"{macro}.lef").write_text(strip_lef(Path(lef).read_text(), macro))
    print(f"placement_image_inputs.py: wrote {out}/layout.def and the LEF of {', '.join(args.macro)}")


if __name__ == "__main__":
    main()
