#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells for gate-level runs."""

import argparse
import re
import sys
from pathlib import Path

FILES = ("asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
         "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
         "asap7sc7p5t_SEQ_RVT_TT_220101.v")
FLAVOURS = ("R", "L", "SL")

# Clock to output of every flop, in the models' 1 ns unit. With no other
# delay in the netlist, a flop whose clock comes through more tree buffers
# would otherwise sample its neighbour's new value.
FLOP_DELAY = "0.01"


def derive(text, flavour):
    # Drop the timing blocks, which are off in these runs anyway
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", text, flags=re.M | re.S)

    # Tie each timing wire to its pin. Only the timing checks drive them, so
    # with the checks off they would stay X.
    def tie(match):
        names = [name.strip() for name in match.group(1).split(",")]
        return "\twire " + ", ".join(f"{name} = {name[len('delayed_'):]}" for name in names) + ";"

    text = re.sub(r"^\s*wire\s+(delayed_(?!\w*__bar)\w+(?:\s*,\s*delayed_(?!\w*__bar)\w+)*)\s*;", tie, text, flags=re.M)

    # Delay the flops' outputs
    def delay(match):
        body = match.group(0)
        if re.match(r"module\s+(DFF|SDF)", body):
            body = re.sub(r"^(\s*)buf \((QN?), ", rf"\1buf #({FLOP_DELAY}) (\2, ", body, flags=re.M)
        return body

    text = re.sub(r"^module\b.*?^endmodule", delay, text, flags=re.M | re.S)
    return re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = [Path(args.kit) / name for name in FILES]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        print(f"FAILED: missing cell models {', '.join(missing)}")
        return 1

    parts = [f"// Derived from the RVT models in {args.kit}, for flavours {', '.join(FLAVOURS)}\n"]
    for flavour in FLAVOURS:
        for path in sources:
            parts.append(derive(path.read_text(), flavour))
    text = "\n".join(parts)

    # Check the derivation
    if re.search(r"^\s*wire\s+delayed_(?!\w*__bar)\w+\s*[,;]", text, re.M):
        print("FAILED: a timing wire of the cell models is left untied")
        return 1
    flops = len(re.findall(rf"buf #\({FLOP_DELAY}\)", text))
    modules = len(re.findall(r"^module ", text, re.M))
    if not flops or "specify" in re.sub(r"//.*", "", text):
        print("FAILED: the flop models were not derived")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"cell models: {modules} modules, {flops} flops with a {FLOP_DELAY} ns output delay, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
