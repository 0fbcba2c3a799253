#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a routed netlist."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

PERIOD_NS = 10
MARGIN = 128
HELD = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "core_rst_n": "1'b1", "apb_rst_n": "1'b1"}
CLOCKS = ("clk", "core_clk", "apb_clk")


class Failure(Exception):
    pass


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.tables = {}

    def loads(self, module):
        if module.name not in self.tables:
            self.tables[module.name] = netlist.loads(module, self.modules)
        return self.tables[module.name]

    def stops(self, stack, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters.

        A stack is a tuple of (module, instance, entry pin) from the top down.
        Each stop is (kind, stack, instance or port, inversions on the way).
        """
        found = []
        pending = [(stack, net, 0)]
        visited = set()
        while pending:
            stack, net, inversions = pending.pop()
            key = (tuple(id(instance) for _, instance, _ in stack), net)
            if key in visited:
                continue
            visited.add(key)
            module, here, _ = stack[-1]
            base = net.split("[")[0]
            if base == "scan_out" and module.ports.get(base, ("",))[0] == "output":
                if len(stack) == 1:
                    found.append(("port", stack, net, inversions))
                elif net in here.pins:
                    pending.append((stack[:-1], here.pins[net], inversions))
            for instance, pin in self.loads(module).get(net, []):
                if instance is None:
                    pending.append((stack, pin, inversions))
                    continue
                cell = instance.cell
                if cell in self.modules:
                    if pin.startswith("scan_in["):
                        pending.append((stack + ((self.modules[cell], instance, pin),), pin, inversions))
                elif cell.startswith(("BUF", "HB")) and pin == "A":
                    if "Y" in instance.pins:
                        pending.append((stack, instance.pins["Y"], inversions))
                elif cell.startswith(("INV", "CKINV")) and pin == "A":
                    if "Y" in instance.pins:
                        pending.append((stack, instance.pins["Y"], inversions + 1))
                elif cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", stack, instance, inversions))
        return found

    def chain(self, index):
        """Flops in order, the inversions along the chain, and the slice chains it passes."""
        top = self.modules[self.top]
        stack = ((top, None, None),)
        net = f"scan_in[{index}]"
        members, seen, segments = [], set(), []
        inversions = 0
        while True:
            found = self.stops(stack, net)
            if not found:
                raise Failure(f"chain {index} is cut after {len(members)} flops: net {net} reaches no scan input")
            if len(found) > 1:
                places = ", ".join(describe(stop) for stop in found[:4])
                raise Failure(f"chain {index} forks after {len(members)} flops, at {places}")
            kind, stack, item, steps = found[0]
            inversions += steps
            if kind == "port":
                if item != f"scan_out[{index}]":
                    raise Failure(f"chain {index} ends at {item}, not scan_out[{index}]")
                return members, inversions, segments
            path = "/".join(instance.name for _, instance, _ in stack[1:])
            if len(stack) > 1 and (not segments or segments[-1] != (stack[1][1].name, stack[1][2])):
                segments.append((stack[1][1].name, stack[1][2]))
            name = f"{path}/{item.name}" if path else item.name
            if name in seen:
                raise Failure(f"chain {index} loops back to {name}")
            seen.add(name)
            members.append(name)
            inversions += 1
            net = item.pins.get("QN")
            if net is None:
                raise Failure(f"chain {index}: {name} has no QN connection")


def describe(stop):
    kind, stack, item, _ = stop
    path = "/".join(instance.name for _, instance, _ in stack[1:])
    label = item if kind == "port" else item.name
    return f"{path}/{label}" if path else label


def scan_flops(modules, name):
    """Scan flops in a module and the modules below it."""
    count = 0
    for instance in modules[name].instances:
        if instance.cell in modules:
            count += scan_flops(modules, instance.cell)
        elif instance.cell.startswith("SDF"):
            count += 1
    return count


def testbench(module, chains, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines += ["", "  logic clock = 1'b0;", "  logic [CHAINS-1:0] scan_in;", "  wire [CHAINS-1:0] scan_out;",
              "  logic [31:0] state [CHAINS];", ""]
    connections = []
    for name, (direction, msb, lsb) in module.ports.items():
        if name == "scan_in":
            connections.append(f"    .{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f"    .{name}(scan_out)")
        elif direction == "output":
            connections.append(f"    .{name}()")
        elif name in CLOCKS:
            connections.append(f"    .{name}(clock)")
        elif name in HELD:
            connections.append(f"    .{name}({HELD[name]})")
        else:
            connections.append(f"    .{name}('0)")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    lines += [
        "  // Shift clock",
        f"  always #{PERIOD_NS / 2:g} clock = ~clock;",
        "",
        "  // Next bit of each chain's pattern",
        "  task automatic advance();",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] ^= state[chain] << 13;",
        "      state[chain] ^= state[chain] >> 17;",
        "      state[chain] ^= state[chain] << 5;",
        "      scan_in[chain] = state[chain][0];",
        "    end",
        "  endtask",
        "",
        "  // Apply a bit before each rising edge and sample the outputs after it",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9E3779B9 * (chain + 1);",
        "    advance();",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "      $display(\"S %0d %b %b\", cycle, scan_in, scan_out);",
        "      advance();",
        "    end",
        "    $display(\"SCAN SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def analyse(inputs, outputs, chain, length, inverting):
    """Measured length and polarity from the first known output bit, and whether all later bits follow."""
    cycles = len(outputs)
    first = next((cycle for cycle in range(cycles) if outputs[cycle] in "01"), None)
    if first is None:
        return None, None, f"scan_out[{chain}] stays unknown for all {cycles} cycles"
    measured = first + 1
    polarity = int(outputs[first]) ^ int(inputs[0])
    mismatches = [cycle for cycle in range(first, cycles)
                  if outputs[cycle] not in "01" or int(outputs[cycle]) != int(inputs[cycle - first]) ^ polarity]
    if mismatches:
        return measured, polarity, (f"scan_out[{chain}] does not follow the pattern: {len(mismatches)} of "
                                    f"{cycles - first} bits differ, first at cycle {mismatches[0] + 1}")
    if length is None:
        return measured, polarity, None
    if measured != length:
        return measured, polarity, f"chain {chain} is {measured} flops long in simulation, {length} in the netlist"
    if polarity != inverting:
        expected = "inverted" if inverting else "uninverted"
        found = "inverted" if polarity else "uninverted"
        return measured, polarity, f"chain {chain} comes out {found}, the netlist predicts {expected}"
    return measured, polarity, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("slice", "top"))
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top module")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    print(f"scan shift, {args.level}: {' '.join(args.netlist)}", flush=True)
    if not Path(args.netlist[0]).is_file():
        raise Failure(f"{args.netlist[0]} is missing: the {args.level} is not routed")
    missing = [path for path in args.netlist[1:] + args.models if not Path(path).is_file()]
    if missing:
        raise Failure(f"missing {', '.join(missing)}")

    # Trace every chain in the netlist
    started = time.time()
    modules = netlist.read(args.netlist)
    if args.top not in modules:
        raise Failure(f"no module {args.top} in {args.netlist[0]}")
    top = modules[args.top]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise Failure(f"{args.top} has no scan_in or scan_out port")
    chains = len(top.port_bits("scan_in"))
    tracer = Tracer(modules, args.top)
    expected = []
    failures = []
    for chain in range(chains):
        try:
            members, inversions, passes = tracer.chain(chain)
        except Failure as error:
            failures.append(str(error))
            print(f"  chain {chain}: {error}", flush=True)
            expected.append(None)
            continue
        route = ", ".join(f"{name}.{pin}" for name, pin in passes)
        inverting = inversions % 2
        print(f"  chain {chain}: {len(members)} flops, {inversions} inversions, expected "
              f"{'inverted' if inverting else 'uninverted'}" + (f", through {route}" if route else ""), flush=True)
        if args.level == "top" and chain < 8:
            wanted = [(f"u_slice{chain}", f"scan_in[{segment}]") for segment in range(4)]
            if passes != wanted:
                failures.append(f"chain {chain} passes {route or 'no slice chain'}, not the four chains of u_slice{chain}")
        expected.append((len(members), inverting))
    print(f"  traced {chains} chains in {time.time() - started:.1f} s", flush=True)

    # Simulate the shift
    # A chain that the trace lost may be as long as all the level's flops.
    longest = max((entry[0] for entry in expected if entry), default=0)
    if None in expected:
        longest = max(longest, scan_flops(modules, args.top))
    cycles = longest + MARGIN
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.sv").write_text(testbench(top, chains, cycles))
    files = [str(Path(path).resolve()) for path in args.models + args.netlist] + [str((out / "scan_shift_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    command = shlex.split(args.simulator) + [str((out / "files.f").resolve()), "scan_shift_tb"]
    print(f"  simulating {cycles} cycles at {PERIOD_NS} ns with scan_en and test_mode held at 1", flush=True)
    started = time.time()
    log = out / "simulation.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=out)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation did not end within {args.timeout} s: see {log}") from None
    text = log.read_text(errors="replace")
    print(f"  simulation took {time.time() - started:.0f} s, exit code {result.returncode}", flush=True)
    if result.returncode != 0 or "SCAN SHIFT DONE" not in text:
        tail = "\n".join("    " + line for line in text.splitlines()[-8:])
        raise Failure(f"the simulation failed (exit code {result.returncode}): see {log}\n{tail}")

    # Compare each chain with its trace
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    for line in text.splitlines():
        match = re.fullmatch(r"S (\d+) ([01xzXZ]+) ([01xzXZ]+)", line.strip())
        if not match:
            continue
        applied, seen = match.group(2)[::-1], match.group(3)[::-1].lower()
        if len(applied) != chains or len(seen) != chains:
            raise Failure(f"unreadable simulation line '{line.strip()}'")
        for chain in range(chains):
            inputs[chain].append(applied[chain])
            outputs[chain].append(seen[chain])
    if len(outputs[0]) != cycles:
        raise Failure(f"the simulation printed {len(outputs[0])} of {cycles} cycles")

    print(f"  {'chain':>5}  {'flops':>6}  {'measured':>8}  {'polarity':>10}  result", flush=True)
    for chain in range(chains):
        length, inverting = expected[chain] or (None, None)
        measured, polarity, problem = analyse(inputs[chain], outputs[chain], chain, length, inverting)
        if expected[chain] is None and not problem:
            problem = "shifts, but the netlist trace failed"
        shown = "-" if polarity is None else ("inverted" if polarity else "uninverted")
        print(f"  {chain:>5}  {length or '-':>6}  {measured or '-':>8}  {shown:>10}  {problem or 'pass'}", flush=True)
        if problem:
            failures.append(problem)
    return failures


if __name__ == "__main__":
    try:
        problems = main()
    except (Failure, netlist.NetlistError, OSError) as error:
        print(f"FAILED: {error}")
        print("scan shift: FAIL")
        sys.exit(1)
    for problem in problems:
        print(f"FAILED: {problem}")
    print(f"scan shift: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)
