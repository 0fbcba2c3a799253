#!/usr/bin/env python3
"""Functional patch of a routed netlist from the synthesis of its changed RTL."""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

import netlist

# Random cycles: a third with each source at 1 half the time, a third at 1
# an eighth of the time and a third at 1 seven eighths of the time, so that
# nets that are rarely 1 or rarely 0 under even odds still tell apart.
SEGMENT = 4096
PATTERNS = 3 * SEGMENT
MASK = (1 << PATTERNS) - 1

# A signature with fewer ones or zeros than this is too plain to match nets by
PLAIN = 16


def read_liberty(paths):
    """Cell name to {output pin: function or None} and the set of its input pins."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            at = start
            while depth and at < len(text):
                depth += {"{": 1, "}": -1}.get(text[at], 0)
                at += 1
            body = text[start:at]
            outputs = {}
            inputs = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                block = block[:block.find("timing")] if "timing" in block else block
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction:
                    inputs.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[bus.end():bus.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                if direction and direction.group(1) == "output":
                    outputs[bus.group(1)] = None
                elif direction:
                    inputs.add(bus.group(1))
            cells[name] = (outputs, inputs)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, "<liberty>", "eval")
    return names, code


def random_source(generator):
    words = [generator.getrandbits(SEGMENT) for _ in range(7)]
    rare = words[1] & words[2] & words[3]
    common = words[4] | words[5] | words[6]
    return words[0] | (rare << SEGMENT) | (common << (2 * SEGMENT))


def register_key(name):
    return name.split("$", 1)[0]


class Design:
    """Combinational view of one flat netlist: sources, gates and endpoints."""

    def __init__(self, module, cells, macros):
        self.module = module
        self.cells = cells
        self.instances = {instance.name: instance for instance in self.module.instances}
        self.sources = {}       # net to (source name, inverted)
        self.gates = []         # (instance, output pin, output net)
        self.endpoints = {}     # endpoint name to net
        self.registers = {}     # register key to instance
        self.drivers = {}       # net to (instance, pin)
        self.loads = {}         # net to [(instance, pin)]
        self.port_nets = set()
        functions = {}

        for name, (direction, _, _) in self.module.ports.items():
            for bit in self.module.port_bits(name):
                self.port_nets.add(bit)
                if direction == "input":
                    self.sources[bit] = ("port:" + bit, False)
                else:
                    self.endpoints["port:" + bit] = bit
        for target, source in self.module.assigns:
            self.loads.setdefault(source, []).append((None, target))

        for instance in self.module.instances:
            cell = instance.cell
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                output = cell in cells and base in cells[cell][0]
                if output:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
            if cell.startswith(("DFF", "SDF")):
                key = register_key(instance.name)
                self.registers[key] = instance
                for pin in ("QN", "Q"):
                    if pin in instance.pins:
                        self.sources[instance.pins[pin]] = ("reg:" + key, pin == "QN")
                self.endpoints["reg:%s/D" % key] = instance.pins["D"]
            elif cell.startswith("ICG"):
                self.endpoints["gate:%s/ENA" % instance.name] = instance.pins["ENA"]
            elif cell.startswith("TIEHI"):
                self.sources[instance.pins["H"]] = ("one", False)
            elif cell.startswith("TIELO"):
                self.sources[instance.pins["L"]] = ("one", True)
            elif cell.split("_")[0] in macros or cell in macros:
                for pin, net in instance.pins.items():
                    if pin.split("[")[0] in cells[cell][0]:
                        self.sources[net] = ("macro:%s/%s" % (instance.name, pin), False)
                    else:
                        self.endpoints["macro:%s/%s" % (instance.name, pin)] = net
            else:
                outputs = cells[cell][0]
                for pin, function in outputs.items():
                    if function is None:
                        raise SystemExit("eco_patch: %s has no function for %s" % (cell, pin))
                    if (cell, pin) not in functions:
                        functions[(cell, pin)] = compile_function(function)
                    if pin in instance.pins:
                        self.gates.append((instance, pin, instance.pins[pin]))
        self.functions = functions
        self.order()

    def order(self):
        """Gates in an order in which every input is known before it is read."""
        by_net = {net: (instance, pin, net) for instance, pin, net in self.gates}
        done = set()
        ordered = []
        for gate in self.gates:
            stack = [(gate, False)]
            while stack:
                item, expanded = stack.pop()
                net = item[2]
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    ordered.append(item)
                    continue
                stack.append((item, True))
                names, _ = self.functions[(item[0].cell, item[1])]
                for pin in names:
                    source = item[0].pins.get(pin)
                    if source in by_net and source not in done:
                        stack.append((by_net[source], False))
        self.gates = ordered
        self.rank = {net: index for index, (_, _, net) in enumerate(ordered)}

    def source_value(self, net, values):
        if net in ("1'b0", "1'b1"):
            return MASK if net == "1'b1" else 0
        name, inverted = self.sources[net]
        value = MASK if name == "one" else values[name]
        return value ^ MASK if inverted else value

    def evaluate(self, values, override=None):
        """Every net's signature; override(net, value) may replace a gate's result."""
        signatures = {}
        for net in self.sources:
            signatures[net] = self.source_value(net, values)
        signatures["1'b0"] = 0
        signatures["1'b1"] = MASK
        for target, source in self.module.assigns:
            if source in signatures:
                signatures[target] = signatures[source]
        for instance, pin, net in self.gates:
            names, code = self.functions[(instance.cell, pin)]
            scope = {name: signatures.get(instance.pins.get(name), 0) for name in names}
            value = eval(code, {}, scope) & MASK
            if override is not None:
                value = override(net, value)
            signatures[net] = value
        for target, source in self.module.assigns:
            if source in signatures:
                signatures[target] = signatures[source]
        return signatures


class Patch:
    def __init__(self, old, new, new_signatures, anchors):
        self.old = old
        self.new = new
        self.new_signatures = new_signatures
        self.anchors = anchors
        self.instances = []     # (name, cell, {pin: net})
        self.nets = []
        self.moves = []         # (old net, patch net): loads of the first go to the second
        self.endpoint_moves = []  # (instance, pin, net)
        self.count = 0
        self.built = {}

    def new_net(self):
        self.count += 1
        name = "eco_net_%d" % self.count
        self.nets.append(name)
        return name

    def closeness(self, net, candidate, rank):
        """Rank a routed net that carries a wanted function: first by how many of
        its loads lie in the units that the new net feeds, then gates before
        registers and ports, then the fewest loads. A far register output, such
        as the reset register's, would otherwise take the new load at its root."""
        units = {unit(instance.name) for instance, _ in self.new.loads.get(net, []) if instance is not None}
        loads = self.old.loads.get(candidate, [])
        near = sum(1 for instance, _ in loads if instance is not None and unit(instance.name) in units)
        return near, rank >= 0, -len(loads)

    def build(self, net, patched_index, limit):
        """A net of the patched design that carries the function of a net of the new netlist.

        Routed nets are reused only below the rank limit, so that a net given a
        new driver never comes to depend on itself."""
        if net in self.built and self.built[net][1] < limit:
            return self.built[net][0]
        value = self.new_signatures[net]
        candidates = [(candidate, rank) for candidate, rank in patched_index.get(value, []) if rank < limit]
        if candidates:
            choice = max(candidates, key=lambda item: self.closeness(net, *item))
            self.built[net] = choice
            return choice[0]
        if net in self.new.sources and self.new.sources[net][0].startswith("reg:"):
            key = self.new.sources[net][0][4:]
            if key in self.anchors and self.new.sources[net][1]:
                name = "eco_q_%s" % self.anchors[key]["index"]
                self.built[net] = (name, -1)
                return name
        if net in self.new.drivers:
            instance, pin = self.new.drivers[net]
            if instance.cell.startswith(("DFF", "SDF", "ICG", "TIE")) or net in self.new.sources:
                raise SystemExit("eco_patch: no net of the routed design carries %s" % net)
            names, _ = self.new.functions[(instance.cell, pin)]
            pins = {}
            for name in names:
                pins[name] = self.build(instance.pins[name], patched_index, limit)
            output = self.new_net()
            pins[pin] = output
            self.instances.append(("eco_cell_%d" % self.count, instance.cell, pins))
            self.built[net] = (output, limit - 0.5)
            patched_index.setdefault(value, []).append((output, limit - 0.5))
            return output
        raise SystemExit("eco_patch: %s has no driver and no source" % net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed base")
    parser.add_argument("--synthesized", required=True, help="netlist of the changed RTL's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro Liberty files")
    parser.add_argument("--macros", nargs="*", default=[], help="macro cell names")
    parser.add_argument("--scan-twin", default="SDFH", help="scan flop family that replaces DFFHQN")
    parser.add_argument("--skip-ports", nargs="*", default=[], help="outputs that the layout rewired, such as scan_out")
    parser.add_argument("--out", required=True, help="edit list for the layout script")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    print("eco_patch: reading %s and %s" % (arguments.routed, arguments.synthesized))
    old = Design(read_module(arguments.routed), cells, set(arguments.macros))
    new = Design(read_module(arguments.synthesized), cells, set(arguments.macros))
    print("eco_patch: %d gates routed, %d synthesized" % (len(old.gates), len(new.gates)))

    # New registers are the ones that the routed design lacks
    added = sorted(key for key in new.registers if key not in old.registers)
    dropped = sorted(key for key in old.registers if key not in new.registers)
    if dropped:
        raise SystemExit("eco_patch: registers gone from the synthesis: %s" % ", ".join(dropped[:8]))
    print("eco_patch: new registers %s" % (", ".join(added) or "none"))

    # Random values of every source; new registers also at their reset value 0
    generator = random.Random(arguments.seed)
    names = {name for name, _ in old.sources.values()} | {name for name, _ in new.sources.values()}
    values = {name: random_source(generator) for name in sorted(names)}
    neutral = dict(values)
    for key in added:
        neutral["reg:" + key] = 0
    old_signatures = old.evaluate(values)
    new_signatures = new.evaluate(values)
    new_neutral = new.evaluate(neutral)

    # Nets of the new netlist by their value with the new registers at rest
    def plain(value):
        ones = bin(value).count("1")
        return ones < PLAIN or ones > PATTERNS - PLAIN

    by_neutral = {}
    for net, value in new_neutral.items():
        if net in new.drivers and not plain(value):
            by_neutral.setdefault(value, []).append(net)

    # Carry the new functions through the routed netlist. A gate whose old net
    # matches a new net at rest, but not with the new registers free, is where
    # the function changed: its net is given the new one.
    redrive = {}

    def override(net, value):
        candidates = by_neutral.get(old_signatures[net], [])
        inverted = False
        if not candidates:
            candidates = by_neutral.get(old_signatures[net] ^ MASK, [])
            inverted = True
        if not candidates:
            return value
        targets = [new_signatures[candidate] ^ (MASK if inverted else 0) for candidate in candidates]
        if value in targets:
            return value
        redrive[net] = (candidates[0], inverted)
        return targets[0]

    patched = old.evaluate(values, override)
    print("eco_patch: %d routed nets take a new function" % len(redrive))
    for net, (target, inverted) in sorted(redrive.items()):
        print("eco_patch:   %s takes the function of %s%s" % (net, "not " if inverted else "", target))

    # Endpoints that still differ are rebuilt from the new netlist
    rebuild = []
    for name, net in sorted(new.endpoints.items()):
        if name.startswith("reg:") and name[4:].rsplit("/", 1)[0] in added:
            continue
        if name.startswith("port:") and name[5:].split("[")[0] in arguments.skip_ports:
            continue
        if name not in old.endpoints:
            raise SystemExit("eco_patch: endpoint %s is missing in the routed design" % name)
        old_net = old.endpoints[name]
        if patched.get(old_net) != new_signatures.get(net):
            rebuild.append((name, old_net, net))

    # Index the patched design's nets by value, earliest first
    index = {}
    for net in old.sources:
        index.setdefault(patched[net], []).append((net, -1))
    for _, _, net in old.gates:
        if not plain(patched[net]):
            index.setdefault(patched[net], []).append((net, old.rank[net]))

    anchors = {}
    for number, key in enumerate(added):
        instance = new.registers[key]
        best = max(old.registers, key=lambda other: (len(common_prefix(other, key)), other))
        anchor = old.registers[best]
        anchors[key] = {"name": instance.name, "index": number, "anchor": anchor, "cell": instance.cell}

    patch = Patch(old, new, new_signatures, anchors)
    for net, (target, inverted) in sorted(redrive.items(), key=lambda item: old.rank[item[0]]):
        source = patch.build(target, index, old.rank[net])
        if inverted:
            output = patch.new_net()
            patch.instances.append(("eco_cell_%d" % patch.count, "INVx1_ASAP7_75t_L", {"A": source, "Y": output}))
            source = output
        patch.moves.append((net, source))
    for name, old_net, net in rebuild:
        source = patch.build(net, index, float("inf"))
        kind, rest = name.split(":", 1)
        owner, pin = rest.rsplit("/", 1) if kind != "port" else (None, rest)
        if kind == "reg":
            owner = old.registers[owner].name
        patch.endpoint_moves.append((owner, pin, source))

    # New flops, each on its anchor's clock leaf and scan enable, and put
    # into the anchor's chain just ahead of it
    flops = []
    chain_in = {}
    for key in added:
        entry = anchors[key]
        anchor = entry["anchor"]
        source = patch.build(new.endpoints["reg:%s/D" % key], index, float("inf"))
        twin = re.sub(r"^DFFHQN", arguments.scan_twin, entry["cell"])
        q_net = "eco_q_%d" % entry["index"]
        scan_in = chain_in.get(anchor.name, anchor.pins["SI"])
        chain_in[anchor.name] = q_net
        flops.append((entry["name"], twin, {"D": source, "QN": q_net, "CLK": anchor.pins["CLK"],
                                             "SE": anchor.pins["SE"], "SI": scan_in}))

    # Apply the edits to a copy of the routed netlist
    module = old.module
    instances = {instance.name: netlist.Instance(instance.cell, instance.name, dict(instance.pins))
                 for instance in module.instances}
    for name, cell, pins in patch.instances + flops:
        instances[name] = netlist.Instance(cell, name, dict(pins))
    for anchor, net in chain_in.items():
        instances[anchor].pins["SI"] = net
    loads = {}
    for instance in instances.values():
        for pin, net in instance.pins.items():
            if pin.split("[")[0] not in cells.get(instance.cell, ({}, set()))[0]:
                loads.setdefault(net, []).append((instance.name, pin))
    reconnect = []
    for old_net, source in patch.moves:
        for owner, pin in loads.get(old_net, []):
            instances[owner].pins[pin] = source
            reconnect.append((owner, pin, source))
    assigns = list(module.assigns)
    for owner, pin, source in patch.endpoint_moves:
        if owner is None:
            assigns = [(target, source if target == pin else origin) for target, origin in assigns]
            if pin not in [target for target, _ in assigns]:
                raise SystemExit("eco_patch: output %s is not driven by an assign" % pin)
        else:
            instances[owner].pins[pin] = source
            reconnect.append((owner, pin, source))

    # Sweep gates whose outputs no longer feed anything
    removed = sweep(instances, assigns, cells, old.port_nets)

    # Check the patched netlist against the synthesis at every endpoint
    patched_module = netlist.Module(module.name, module.ports, module.widths,
                                    list(instances.values()), assigns)
    result = Design(patched_module, cells, set(arguments.macros))
    check = result.evaluate(values)
    wrong = [name for name, net in new.endpoints.items()
             if name in result.endpoints and not (name.startswith("port:")
                                                  and name[5:].split("[")[0] in arguments.skip_ports)
             and check.get(result.endpoints[name]) != new_signatures.get(net)]
    if wrong:
        raise SystemExit("eco_patch: %d endpoints differ after the patch, such as %s"
                         % (len(wrong), ", ".join(sorted(wrong)[:6])))
    print("eco_patch: the patched netlist matches the synthesis at %d endpoints over %d random cycles"
          % (len(new.endpoints), PATTERNS))

    # Write the edit list
    lines = ["net %s" % name for name in patch.nets]
    lines += ["net %s" % pins["QN"] for _, _, pins in flops]
    for name, cell, pins in patch.instances:
        lines.append("cell %s %s" % (name, cell))
        lines += ["connect %s %s %s" % (name, pin, net) for pin, net in sorted(pins.items())]
    for name, cell, pins in flops:
        lines.append("flop %s %s" % (name, cell))
        lines += ["connect %s %s %s" % (name, pin, net) for pin, net in sorted(pins.items())]
    for anchor, net in chain_in.items():
        lines.append("connect %s SI %s" % (anchor, net))
    lines += ["connect %s %s %s" % item for item in reconnect]
    for owner, pin, source in patch.endpoint_moves:
        if owner is None:
            lines.append("port %s %s" % (pin, source))
    lines += ["remove %s" % name for name in removed]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("eco_patch: %d cells and %d flops added, %d cells removed, %d pins rewired"
          % (len(patch.instances), len(flops), len(removed), len(reconnect)))
    print("eco_patch: wrote %s" % arguments.out)
    return 0


def unit(name):
    """The unit of a cell or register: the part of its name before the last slash or dot."""
    cut = max(name.rfind("/"), name.split("$", 1)[0].rfind("."))
    return name[:cut] if cut > 0 else ""


def read_module(path):
    """The netlist's top module, with the modules under it flattened into it.

    Cells of an inlined instance take its path with a slash, as the router
    names them when it flattens a kept hierarchy."""
    modules = netlist.read([path])
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for name, module in modules.items() if name not in used and module.instances]
    if len(tops) != 1:
        raise SystemExit("eco_patch: %s has %d top modules" % (path, len(tops)))
    top = tops[0]
    if not any(instance.cell in modules for instance in top.instances):
        return top

    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[second] = first

    leaves = []

    def inline(module, prefix, ports):
        def resolve(net):
            if net.startswith("1'b"):
                return net
            if net in ports:
                return ports[net]
            return prefix + net

        for target, source in module.assigns:
            union(resolve(source), resolve(target))
        for instance in module.instances:
            pins = {pin: resolve(net) for pin, net in instance.pins.items()}
            if instance.cell in modules:
                inline(modules[instance.cell], prefix + instance.name + "/", pins)
            else:
                leaves.append(netlist.Instance(instance.cell, prefix + instance.name, pins))

    port_bits = [bit for name in top.ports for bit in top.port_bits(name)]
    inline(top, "", {bit: bit for bit in port_bits})

    # Name each joined group of nets after a port where it holds one
    inputs = {bit for name, (direction, _, _) in top.ports.items() if direction == "input"
              for bit in top.port_bits(name)}
    keeper = {}
    for bit in sorted(port_bits, key=lambda bit: (bit not in inputs, bit)):
        keeper.setdefault(find(bit), bit)
    assigns = []
    for bit in port_bits:
        if keeper[find(bit)] != bit:
            assigns.append((bit, keeper[find(bit)]))

    def canonical(net):
        if net.startswith("1'b"):
            return net
        return keeper.get(find(net), find(net))

    for instance in leaves:
        instance.pins = {pin: canonical(net) for pin, net in instance.pins.items()}
    print("eco_patch: flattened %d modules of %s" % (len(modules), path))
    return netlist.Module(top.name, top.ports, top.widths, leaves, assigns)


def sweep(instances, assigns, cells, port_nets):
    """Remove gates whose outputs feed nothing; return their names."""
    removed = []
    while True:
        used = set(port_nets) | {source for _, source in assigns}
        for instance in instances.values():
            for pin, net in instance.pins.items():
                if pin.split("[")[0] not in cells.get(instance.cell, ({}, set()))[0]:
                    used.add(net)
        dead = []
        for name, instance in instances.items():
            outputs = cells.get(instance.cell, ({}, set()))[0]
            if not outputs or any(function is None for function in outputs.values()):
                continue
            if instance.cell.startswith(("DFF", "SDF", "ICG", "TIE")):
                continue
            nets = [net for pin, net in instance.pins.items() if pin in outputs]
            if nets and not any(net in used for net in nets):
                dead.append(name)
        if not dead:
            return removed
        for name in dead:
            del instances[name]
        removed += dead


def common_prefix(first, second):
    size = 0
    while size < min(len(first), len(second)) and first[size] == second[size]:
        size += 1
    return first[:size]


if __name__ == "__main__":
    sys.exit(main())
