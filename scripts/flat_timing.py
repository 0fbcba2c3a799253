#!/usr/bin/env python3
"""Time the top with its slices flat, and measure the clock across the levels."""

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
FUNCTIONAL_PERIODS_PS = {"core_clk": 943.0, "apb_clk": 10000.0}
SKIPPED_PORTS = re.compile(r"^(core_clk|apb_clk|scan_in|scan_out|scan_en|test_mode)\b")


class Level:
    """A level's routed layout and sign-off's netlist and parasitics of it."""

    def __init__(self, name, layout, signoff, parasitics=None):
        self.name = name
        self.layout = Path(layout)
        self.signoff = Path(signoff)
        self.netlist = self.signoff / "layout" / "final.v"
        self.parasitics = Path(parasitics) if parasitics else self.signoff / "parasitics"

    def spef(self, corner):
        return self.parasitics / f"{CORNERS[corner]}.spef"

    def problems(self, corners, given_parasitics=False):
        found = []
        if given_parasitics:
            found += self.spef_problems(corners)
        if not self.layout.is_file():
            return found + [f"{self.name} is not routed: {self.layout} is missing"]
        report = self.signoff / "report.json"
        if not report.is_file():
            return found + [f"{self.name} has no sign-off run: {report} is missing"]
        record = json.loads(report.read_text())
        key = os.path.relpath(self.layout, ROOT)
        digest = hashlib.sha256(self.layout.read_bytes()).hexdigest()
        if record.get("inputs", {}).get(key) != digest:
            found.append(f"sign-off's files of {self.name} are from another layout than {key}: run sign-off again")
        # The flat session sees a net across the boundary as annotated while
        # either level's part of it is there, so each level's own parasitics
        # must have passed sign-off's check of every loaded net.
        status = record.get("checks", {}).get("parasitics", {}).get("status")
        if not given_parasitics and status != "pass":
            found.append(f"sign-off's parasitics check of {self.name} did not pass ({status or 'not run'})")
        if not self.netlist.is_file():
            found.append(f"{self.netlist} is missing")
        if not given_parasitics:
            found += self.spef_problems(corners)
        return found

    def spef_problems(self, corners):
        found = []
        for corner in corners:
            path = self.spef(corner)
            if not path.is_file():
                found.append(f"{path} is missing")
                continue
            with open(path, errors="replace") as stream:
                head = stream.read(4096)
            match = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
            design = match.group(1) if match else None
            if design != self.name:
                found.append(f"{path} holds the parasitics of {design or 'no design'}, not {self.name}")
        return found


def derive_liberty(platform, folder):
    """Copies of the sequential libraries whose clock gates pass the clock unconditionally.

    The kit conditions each clock gate's clock arc on its enables. A timer then
    leaves the registers behind a gate with an enable held at 1 untimed, so
    the condition is dropped, as sign-off does.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for source in sorted(Path(platform).glob("asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib")):
        lines = source.read_text().splitlines()
        kept, dropped = [], 0
        for line in lines:
            if line.strip() == 'when : "(ENA) + (!ENA * SE)";' and kept and "combinational_fall" in kept[-1]:
                dropped += 1
                continue
            kept.append(line)
        if not dropped:
            raise ValueError(f"no clock gate arc found in {source}")
        (folder / source.name).write_text("\n".join(kept) + "\n")


def libraries(corner, platform, derived):
    suffix = CORNERS[corner]
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        files += [f"{platform}/asap7sc7p5t_AO_{flavour}_{suffix}_nldm_211120.lib.gz",
                  f"{platform}/asap7sc7p5t_INVBUF_{flavour}_{suffix}_nldm_220122.lib.gz",
                  f"{platform}/asap7sc7p5t_OA_{flavour}_{suffix}_nldm_211120.lib.gz",
                  f"{platform}/asap7sc7p5t_SIMPLE_{flavour}_{suffix}_nldm_211120.lib.gz",
                  f"{derived}/asap7sc7p5t_SEQ_{flavour}_{suffix}_nldm_220123.lib"]
    files += [f"{platform}/fakeram_256x128.lib", f"{platform}/fakeregfile_128x64.lib"]
    return files


def session(args, top, block, instances, mode, corner, report):
    out = Path(args.out) / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ,
                       FLAT_OUT=str(out), SDC_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=report,
                       FLAT_TOP="smf_top", FLAT_TOP_NETLIST=str(top.netlist), FLAT_TOP_SPEF=str(top.spef(corner)),
                       FLAT_BLOCK_NETLISTS=str(block.netlist), FLAT_BLOCK_SPEF=str(block.spef(corner)),
                       FLAT_BLOCK_INSTANCES=" ".join(instances), FLAT_SDC=str(ROOT / args.sdc),
                       FLAT_LIBERTY=" ".join(libraries(corner, args.platform_lib, args.derived_lib)))
    missing = [path for path in environment["FLAT_LIBERTY"].split() if not Path(path).is_file()]
    if missing:
        return None, f"missing libraries {', '.join(missing)}"
    log = out / "session.log"
    command = shlex.split(args.runner) + [str(ROOT / "scripts" / "flat_timing.tcl")]
    started = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return None, f"{mode} {corner}: no end within {args.timeout} s, see {log}"
    lines = [line.split() for line in log.read_text(errors="replace").splitlines() if line.startswith("FLAT ")]
    print(f"  {mode} {corner}: {time.time() - started:.0f} s, exit code {result.returncode}", flush=True)
    if result.returncode != 0 or ["FLAT", "done"] not in lines:
        errors = [line for line in log.read_text(errors="replace").splitlines() if "rror" in line][:3]
        return None, f"{mode} {corner}: the session failed ({'; '.join(errors) or 'no error printed'}), see {log}"
    found = {"dir": out}
    for words in lines:
        if words[1] == "unmatched":
            found["unmatched"] = int(words[2])
        elif words[1] == "unannotated":
            found["unannotated"], found["unloaded"] = int(words[2]), int(words[3])
        elif words[1] in ("setup", "hold"):
            found[words[1]] = (words[2], words[3], words[4])
        elif words[1] == "boundary":
            found.setdefault("boundary", {})[(words[2], words[3])] = (words[4], words[5], words[6])
    if found.get("unmatched", 1):
        return None, (f"{mode} {corner}: {found.get('unmatched', 'some')} nets, pins or nodes of the parasitics are "
                      f"not in the netlists, see {log}")
    if found.get("unannotated", 1):
        return None, (f"{mode} {corner}: {found.get('unannotated', 'some')} drivers with loads have no parasitics, "
                      f"see {out}/unannotated.txt")
    if found["unloaded"]:
        print(f"  {mode} {corner}: {found['unloaded']} drivers without parasitics have no load, "
              f"see {out}/unannotated.txt", flush=True)
    return found, None


def slack(text):
    return None if text == "none" else float(text)


def timing(args, top, block, instances):
    failures = []
    results = {}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            found, problem = session(args, top, block, instances, mode, corner, "timing")
            if problem:
                failures.append(problem)
                continue
            results[(mode, corner)] = found

    print(f"  {'mode':<6} {'corner':<7} {'check':<6} {'slack ps':>9}  worst path")
    for (mode, corner), found in results.items():
        for check in ("setup", "hold"):
            value, start, end = found[check]
            shown = "no path" if slack(value) is None else f"{slack(value):9.1f}"
            print(f"  {mode:<6} {corner:<7} {check:<6} {shown:>9}  {start} -> {end}")
            if slack(value) is None:
                failures.append(f"{mode} {corner}: no {check} path was timed")
            elif slack(value) < 0:
                failures.append(f"{mode} {corner}: {check} slack {slack(value):.1f} ps, {start} -> {end}")

    # Paths across the slice boundary
    print("  worst paths through slice pins, over both modes and corners:")
    print(f"  {'pins':<13} {'check':<6} {'slack ps':>9}  path")
    for group in ("crossbar_out", "crossbar_in", "commands", "reports", "fill_data", "operands", "reset"):
        for check in ("setup", "hold"):
            entries = [(slack(found["boundary"][(group, check)][0]), found["boundary"][(group, check)], mode, corner)
                       for (mode, corner), found in results.items() if (group, check) in found.get("boundary", {})]
            entries = [entry for entry in entries if entry[0] is not None]
            if not entries:
                continue
            value, (_, start, end), mode, corner = min(entries, key=lambda entry: entry[0])
            print(f"  {group:<13} {check:<6} {value:9.1f}  {start} -> {end} ({mode} {corner})")
    for (mode, corner), found in results.items():
        print(f"  reports of {mode} {corner}: {found['dir']}/setup.rpt, hold.rpt")
    return failures


def skew(args, top, block, instances):
    failures = []
    for corner in ("slow", "typical", "fast"):
        found, problem = session(args, top, block, instances, "func", corner, "skew")
        if problem:
            failures.append(problem)
            continue
        failures += arrivals(found["dir"], instances, corner)
    return failures


def arrivals(folder, instances, corner):
    """Insertion delay by level and the spread of the registers on port paths."""
    failures = []
    arrival, clock_of = {}, {}
    with open(folder / "arrivals.tsv") as stream:
        for clock, pin, cell, early, late in csv.reader(stream, delimiter="\t"):
            if "_ASAP7_75t_" not in cell:
                continue
            instance = pin.rsplit("/", 1)[0]
            arrival[instance] = (float(early) + float(late)) / 2
            clock_of[instance] = clock
    groups = {}
    with open(folder / "port_registers.tsv") as stream:
        for group, side, through, pin in csv.reader(stream, delimiter="\t"):
            instance = pin.rsplit("/", 1)[0]
            if instance not in arrival or (group == "port" and SKIPPED_PORTS.match(through)):
                continue
            groups.setdefault(group, {}).setdefault(side, set()).add(instance)

    # Insertion delay by level
    print(f"  {corner} corner, insertion delay in ps:")
    print(f"    {'clock':<9} {'registers of':<13} {'count':>6} {'min':>7} {'mean':>7} {'max':>7}")
    means = {}
    for clock in sorted(set(clock_of.values())):
        regions = {}
        for instance, value in arrival.items():
            if clock_of[instance] == clock:
                region = next((name for name in instances if instance.startswith(name + "/")), "top")
                regions.setdefault(region, []).append(value)
        for region in ["top"] + instances:
            values = regions.get(region)
            if values:
                print(f"    {clock:<9} {region:<13} {len(values):>6} {min(values):7.1f} "
                      f"{sum(values) / len(values):7.1f} {max(values):7.1f}")
        values = [value for instance, value in arrival.items() if clock_of[instance] == clock]
        means[clock] = sum(values) / len(values)

    # Registers on port paths against the mean arrival of their clock
    print(f"  {corner} corner, registers on port paths against the mean arrival of their clock:")
    print(f"    {'clock':<9} {'paths':<17} {'count':>6} {'launch':>7} {'capture':>7} {'worst':>6} {'bar':>6} "
          f"{'over':>5}  worst register")
    for group, label in (("port", "top ports"), ("crossbar", "crossbar"), ("broadcast", "walker broadcast")):
        sides = groups.get(group, {})
        members = set().union(*sides.values()) if sides else set()
        if not members:
            failures.append(f"{corner}: no registers found on {label} paths")
            continue
        for clock in sorted({clock_of[instance] for instance in members}):
            chosen = [instance for instance in members if clock_of[instance] == clock]
            side_means = []
            for side in ("launch", "capture") if group != "port" else ("out", "in"):
                values = [arrival[instance] for instance in sides.get(side, ()) if clock_of[instance] == clock]
                side_means.append(f"{sum(values) / len(values):7.1f}" if values else f"{'-':>7}")
            bar = max(0.05 * FUNCTIONAL_PERIODS_PS[clock], 30.0)
            worst = max(sorted(chosen), key=lambda instance: abs(arrival[instance] - means[clock]))
            spread = abs(arrival[worst] - means[clock])
            over = sum(1 for instance in chosen if abs(arrival[instance] - means[clock]) > bar)
            print(f"    {clock:<9} {label:<17} {len(chosen):>6} {side_means[0]} {side_means[1]} {spread:6.1f} "
                  f"{bar:6.1f} {over:>5}  {worst}")
            if over:
                failures.append(f"{corner} {clock}: {over} registers on {label} paths lie more than {bar:.1f} ps "
                                f"from the mean arrival {means[clock]:.1f} ps, worst {worst} at {spread:.1f} ps")
    print(f"  arrivals of every register: {folder}/arrivals.tsv")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=("timing", "skew"))
    parser.add_argument("--top-layout", required=True, help="the top's final DEF")
    parser.add_argument("--top-signoff", required=True, help="sign-off's output folder of the top")
    parser.add_argument("--top-spef", help="a folder of SPEF files to take in place of sign-off's")
    parser.add_argument("--slice-layout", required=True)
    parser.add_argument("--slice-signoff", required=True)
    parser.add_argument("--sdc", default="constraints/smf_top.sdc")
    parser.add_argument("--platform-lib", required=True)
    parser.add_argument("--derived-lib", required=True)
    parser.add_argument("--runner", required=True, help="command that runs a Tcl script of timing commands")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    title = {"timing": "flat timing", "skew": "clock skew across the levels"}[args.check]
    print(f"{title} of smf_top with its slices", flush=True)
    corners = ("slow", "fast") if args.check == "timing" else ("slow", "typical", "fast")
    top = Level("smf_top", args.top_layout, args.top_signoff, args.top_spef)
    block = Level("smf_slice", args.slice_layout, args.slice_signoff)
    try:
        problems = top.problems(corners, args.top_spef is not None) + block.problems(corners)
    except (OSError, ValueError) as error:
        problems = [f"cannot read the inputs: {error!r}"]
    instances = []
    if top.netlist.is_file():
        instances = sorted(set(re.findall(r"^\s*smf_slice\s+\\?(\S+)\s*\(", top.netlist.read_text(), re.M)))
        if len(instances) != 8:
            problems.append(f"{top.netlist} holds {len(instances)} slices, not 8")
    if problems:
        for problem in problems:
            print(f"FAILED: {problem}")
        print(f"{title}: FAIL")
        return 1
    print(f"  slices {', '.join(instances)}; netlists and parasitics from {args.top_signoff} and {args.slice_signoff}")
    if args.top_spef:
        print(f"  the top's parasitics from {args.top_spef}, which sign-off has not checked for every loaded net")

    try:
        derive_liberty(args.platform_lib, args.derived_lib)
        failures = timing(args, top, block, instances) if args.check == "timing" else skew(args, top, block, instances)
    except (OSError, ValueError, KeyError) as error:
        failures = [f"cannot read the results: {error!r}"]
    for failure in failures:
        print(f"FAILED: {failure}")
    print(f"{title}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
