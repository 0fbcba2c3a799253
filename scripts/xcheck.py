#!/usr/bin/env python3
"""Run the four-state reset check on the top's RTL and netlists."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


def run(label, files, args):
    out = Path(args.out) / label
    out.mkdir(parents=True, exist_ok=True)
    listed = [str(Path(path).resolve()) for path in args.models + files + [args.bench]]
    (out / "files.f").write_text("\n".join(listed) + "\n")
    command = shlex.split(args.simulator) + [str((out / "files.f").resolve()), "smf_xcheck_tb"]
    log = out / "simulation.log"
    started = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=out)
    except subprocess.TimeoutExpired:
        return f"no end within {args.timeout} s", log
    lines = log.read_text(errors="replace").splitlines()
    print(f"  {label}: {time.time() - started:.0f} s, exit code {result.returncode}", flush=True)
    for line in lines:
        if line.startswith(("core_rst_n", "apb_rst_n", "core R0", "APB R0", "APB read", "checked", "XCHECK")):
            print(f"    {line}", flush=True)
    if result.returncode == 0 and lines and lines[-1].strip() == "XCHECK PASS" \
            and not any("XCHECK FAIL" in line for line in lines):
        return None, log
    if not any(line.startswith("XCHECK") for line in lines):
        for line in lines[-8:]:
            print(f"    {line}", flush=True)
        return f"the run ended without a verdict (exit code {result.returncode})", log
    signals = set()
    for line in lines:
        match = re.match(r"XCHECK FAIL .*\): unknown (.*)$", line)
        if match:
            signals.update(name.split("=")[0] for name in match.group(1).split())
    return f"unknown control outputs after reset: {', '.join(sorted(signals))}", log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--view", nargs="+", action="append", default=[], metavar="LABEL FILE",
                        help="a view that must run: its label, then its files")
    parser.add_argument("--optional-view", nargs="+", action="append", default=[], metavar="LABEL FILE",
                        help="a view that runs where all its files exist")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    print("four-state reset check of smf_top", flush=True)
    missing = [path for path in args.models + [args.bench] if not Path(path).is_file()]
    if missing:
        print(f"FAILED: missing {', '.join(missing)}")
        return 1

    results = []
    for view in args.view + args.optional_view:
        label, files = view[0], view[1:]
        absent = [path for path in files if not Path(path).is_file()]
        if absent and view in args.optional_view:
            print(f"  {label}: not run, {', '.join(absent)} not built yet", flush=True)
            results.append((label, "not run", ", ".join(absent) + " missing"))
            continue
        if absent:
            print(f"FAILED: {label}: missing {', '.join(absent)}")
            results.append((label, "FAIL", "missing " + ", ".join(absent)))
            continue
        problem, log = run(label, files, args)
        results.append((label, "FAIL" if problem else "pass", problem or ""))
        if problem:
            print(f"FAILED: {label}: {problem}, see {log}", flush=True)

    print(f"  {'view':<12} {'result':<8} note")
    for label, verdict, note in results:
        print(f"  {label:<12} {verdict:<8} {note}")
    failed = [label for label, verdict, _ in results if verdict == "FAIL"]
    ran = [label for label, verdict, _ in results if verdict != "not run"]
    if failed or not ran:
        print("four-state reset check: FAIL")
        return 1
    print("four-state reset check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
