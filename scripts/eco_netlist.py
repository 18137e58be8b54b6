#!/usr/bin/env python3
"""Functional ECO netlist: the routed top's netlist with the changed registers' cones taken from a new synthesis."""

import argparse
import fnmatch
import gzip
import random
import zlib
import re
import sys

import netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


# Random patterns: some at even odds, some with rare ones or rare zeros, so that wide ANDs and ORs
# toggle, and some that give each bus a small number, so that decodes and compares of buses hit
PATTERN_ODDS = [0.5, 0.5, 0.5, 0.5, 0.002, 0.998, 0.03, 0.97]
SMALL_WORDS = 16
PATTERN_BITS = 64 * (len(PATTERN_ODDS) + SMALL_WORDS)
MASK = (1 << PATTERN_BITS) - 1
BUS_BIT = re.compile(r"^(.*)\[(\d+)\](\$[^/]*)?(/\w+)?$")


def start_value(key):
    generator = random.Random(zlib.crc32(key.encode()))
    value = 0
    for odds in PATTERN_ODDS:
        word = 0
        for bit in range(64):
            word = (word << 1) | (generator.random() < odds)
        value = (value << 64) | word
    match = BUS_BIT.match(key)
    if match:
        bus = random.Random(zlib.crc32(match.group(1).encode()))
        index = int(match.group(2))
        inverted = key.endswith("/QN")
        for pattern in range(64 * SMALL_WORDS):
            number = bus.getrandbits(bus.choice((1, 2, 3, 4, 64)))
            value = (value << 1) | (((number >> index) & 1) ^ inverted)
    else:
        value = (value << (64 * SMALL_WORDS)) | generator.getrandbits(64 * SMALL_WORDS)
    return value


class Graph:
    """Drivers and loads of each net bit of a flat module."""

    def __init__(self, module, directions):
        self.module = module
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in module.instances:
            if master not in directions:
                raise ValueError(f"eco: no LEF for {master} ({name})")
            bits = {}
            for bus, text in pins.items():
                expanded = module.expand(text)
                if len(expanded) > 1:
                    indices = sorted((int(pin[len(bus) + 1:-1]) for pin in directions[master]
                                      if pin.startswith(bus + "[")), reverse=True)
                    if len(indices) != len(expanded):
                        raise ValueError(f"eco: {name}/{bus} has {len(expanded)} bits, the LEF {len(indices)}")
                    pairs = [(f"{bus}[{index}]", net) for index, net in zip(indices, expanded)]
                else:
                    pairs = [(bus, net) for net in expanded]
                for pin, net in pairs:
                    self.add(master, name, pin, net, directions, bits)
            self.cells[name] = (master, bits)
        for port in module.ports:
            direction = module.ports[port][0]
            for bit in module.port_bits(port):
                if direction == "input":
                    self.driver[bit] = ("", bit)
                else:
                    self.loads.setdefault(bit, []).append(("", bit))

    def add(self, master, name, pin, net, directions, bits):
        bits[pin] = net
        direction = directions[master].get(pin)
        if direction is None:
            raise ValueError(f"eco: {master} has no pin {pin}")
        if direction == "OUTPUT":
            if net in self.driver:
                raise ValueError(f"eco: {net} has two drivers")
            self.driver[net] = (name, pin)
        else:
            self.loads.setdefault(net, []).append((name, pin))

    def combinational(self, name):
        master = self.cells[name][0]
        return not SEQUENTIAL.match(master) and not PHYSICAL.match(master) and master in COMBINATIONAL

    def simulate(self, functions):
        """Each net's values over the random patterns, from the registers', blocks' and ports' names."""
        result = {"1'b0": 0, "1'b1": MASK}
        for root in list(self.driver):
            stack = [root]
            while stack:
                net = stack[-1]
                if net in result:
                    stack.pop()
                    continue
                name, pin = self.driver.get(net, ("", net))
                if not name or not self.combinational(name):
                    result[net] = start_value(f"{name.lstrip(chr(92))}/{pin}")
                    stack.pop()
                    continue
                master, bits = self.cells[name]
                missing = [input_net for input_pin, input_net in bits.items()
                           if DIRECTIONS[master][input_pin] != "OUTPUT" and input_net not in result]
                if missing:
                    stack.extend(missing)
                    continue
                values = {input_pin: result[input_net] for input_pin, input_net in bits.items()
                          if DIRECTIONS[master][input_pin] != "OUTPUT"}
                function = functions.get(master, {}).get(pin)
                if function is None:
                    raise ValueError(f"eco: no function for {master}/{pin}")
                result[net] = eval(function, {}, values) & MASK
                stack.pop()
        return result

    def signatures(self):
        """A hash of each net's logic, back to registers, blocks and ports."""
        result = {}
        for root in list(self.driver):
            stack = [root]
            while stack:
                net = stack[-1]
                if net in result:
                    stack.pop()
                    continue
                name, pin = self.driver.get(net, ("", net))
                if not name:
                    result[net] = hash(("port", net))
                    stack.pop()
                    continue
                master, bits = self.cells[name]
                if not self.combinational(name):
                    result[net] = hash(("start", name, pin))
                    stack.pop()
                    continue
                inputs = sorted((input_pin, input_net) for input_pin, input_net in bits.items()
                                if DIRECTIONS[master][input_pin] != "OUTPUT")
                missing = [input_net for _, input_net in inputs
                           if input_net not in result and not input_net.startswith("1'b")]
                if missing:
                    stack.extend(missing)
                    continue
                result[net] = hash((master, pin, tuple((input_pin, result.get(input_net, input_net))
                                                       for input_pin, input_net in inputs)))
                stack.pop()
        return result

    def cone(self, nets, known=None):
        """Combinational cells behind the nets, and the nets where the cone starts (at a known net too)."""
        cells, starts, queue, seen = set(), set(), list(nets), set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'b"):
                continue
            if known is not None and net in known:
                starts.add(net)
                continue
            driver = self.driver.get(net)
            if driver is None:
                raise ValueError(f"eco: {net} has no driver")
            name, pin = driver
            if name and self.combinational(name):
                cells.add(name)
                master, bits = self.cells[name]
                for input_pin, input_net in bits.items():
                    if DIRECTIONS[master][input_pin] != "OUTPUT":
                        queue.append(input_net)
            else:
                starts.add(net)
        return cells, starts


COMBINATIONAL = set()
DIRECTIONS = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the routed top's netlist")
    parser.add_argument("--synth", required=True, help="the new RTL's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="changed registers, * as wildcard")
    parser.add_argument("--anchor", nargs=2, action="append", default=[], metavar=("NEW", "OLD"),
                        help="a new register's name part and the start register whose clock, scan "
                             "enable and chain place it takes")
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--endpoints", required=True, help="register pins whose inputs the ECO changes, one a line")
    args = parser.parse_args()

    DIRECTIONS.update(lef_directions(args.lef))
    for master, pins in DIRECTIONS.items():
        if not SEQUENTIAL.match(master) and not PHYSICAL.match(master) and "OUTPUT" in pins.values() \
                and master.endswith(("_L", "_R", "_SL")):
            COMBINATIONAL.add(master)

    start_module = only_module(netlist.read(args.start))
    synth_module = only_module(netlist.read(args.synth))
    start = Graph(start_module, DIRECTIONS)
    synth = Graph(synth_module, DIRECTIONS)

    def changed(name):
        bare = name.lstrip("\\")
        return any(fnmatch.fnmatchcase(bare, pattern) for pattern in args.registers)

    # Changed registers of the new netlist, and those the start netlist has too
    registers = sorted(name for name, (master, _) in synth.cells.items()
                       if SEQUENTIAL.match(master) and not master.startswith("ICG") and changed(name))
    if not registers:
        sys.exit("eco: no register matches " + " ".join(args.registers))
    kept = [name for name in registers if name in start.cells]
    added = [name for name in registers if name not in start.cells]
    for name in kept:
        if not SEQUENTIAL.match(start.cells[name][0]):
            sys.exit(f"eco: {name} is no register in the start netlist")
    stale = sorted(name for name, (master, _) in start.cells.items()
                   if SEQUENTIAL.match(master) and changed(name) and name not in synth.cells)
    if stale:
        sys.exit(f"eco: start registers missing from the new netlist: {' '.join(stale[:5])}")

    # Logic that the start netlist has already, by simulation over random patterns; the proof
    # of the result's equivalence settles any match that only looks alike
    functions = liberty_functions(args.liberty)
    start_values = start.simulate(functions)
    by_value = {}
    for net, value in start_values.items():
        if value in (0, MASK) or net.startswith("1'b"):
            continue
        name = start.driver.get(net, ("", ""))[0]
        if name and start.cells[name][0].startswith(("BUF", "HB")):
            continue
        by_value.setdefault(value, net)
    shared = {}
    synth_values = synth.simulate(functions)
    for net, value in synth_values.items():
        if value in by_value and not net.startswith("1'b"):
            shared[net] = by_value[value]

    # Registers whose next state is unchanged keep their D net and its hold cells
    unchanged = [name for name in kept if synth_values[synth.cells[name][1]["D"]]
                 == start_values[start.cells[name][1]["D"]]]
    kept = [name for name in kept if name not in unchanged]
    registers = [name for name in registers if name not in unchanged]

    # New cones, from the D pins back to registers, ports, blocks and shared logic
    new_cells, new_starts = synth.cone([synth.cells[name][1]["D"] for name in registers], shared)

    # Where each starting net of the new cone lies in the start netlist
    def start_net(net):
        if net.startswith("1'b"):
            return net
        if net in shared:
            return shared[net]
        name, pin = synth.driver[net]
        if not name:
            return net
        if name in added:
            return None
        if name not in start.cells:
            sys.exit(f"eco: the new cone starts at {name}/{pin}, which the start netlist lacks")
        mapped = start.cells[name][1].get(pin)
        if mapped is None:
            sys.exit(f"eco: {name}/{pin} is unconnected in the start netlist")
        return mapped

    mapping = {}
    for net in sorted(new_starts):
        mapped = start_net(net)
        if mapped is not None:
            mapping[net] = mapped
    names_used = set(start.cells) | set(start_module.wires) | set(start_module.ports)

    def fresh(text):
        base = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", text.lstrip("\\")).strip("_")
        candidate, index = base, 1
        while candidate in names_used:
            candidate, index = f"{base}_{index}", index + 1
        names_used.add(candidate)
        return candidate

    for name in added:
        net = synth.cells[name][1]["QN"]
        mapping[net] = fresh(net)
    for name in sorted(new_cells):
        for pin, net in synth.cells[name][1].items():
            if DIRECTIONS[synth.cells[name][0]][pin] == "OUTPUT" and net not in mapping:
                mapping[net] = fresh(net)

    # Old cones: cells behind the kept registers' D pins that feed nothing else
    old_cells, _ = start.cone([start.cells[name][1]["D"] for name in kept])
    sinks = {(name, "D") for name in kept}
    referenced = set(mapping.values())
    removed = set(old_cells)
    while True:
        leaving = set()
        for name in removed:
            master, bits = start.cells[name]
            for pin, net in bits.items():
                if DIRECTIONS[master][pin] != "OUTPUT":
                    continue
                if net in referenced:
                    leaving.add(name)
                for load in start.loads.get(net, []):
                    if load[0] not in removed and load not in sinks:
                        leaving.add(name)
        if not leaving:
            break
        removed -= leaving
    dead_nets = set()
    for name in removed:
        master, bits = start.cells[name]
        for pin, net in bits.items():
            if DIRECTIONS[master][pin] == "OUTPUT":
                dead_nets.add(net)

    # The patched netlist
    instances = []
    edits = {}
    for name in kept:
        edits[(name, "D")] = mapping[synth.cells[name][1]["D"]]
    anchors = {}
    for name in added:
        anchor = None
        for new_part, old_part in args.anchor:
            if new_part in name:
                candidate = name.replace(new_part, old_part)
                base = re.sub(r"\$.*$", "", candidate)
                matches = [cell for cell in start.cells if re.sub(r"\$.*$", "", cell) == base
                           and SEQUENTIAL.match(start.cells[cell][0])]
                if len(matches) == 1:
                    anchor = matches[0]
        if anchor is None:
            sys.exit(f"eco: no anchor register for {name}")
        anchors[name] = anchor
    for name in added:
        edits[(anchors[name], "SI")] = mapping[synth.cells[name][1]["QN"]]

    # Buffers on the rewired scan links, which the layout may find it can do without
    links = []
    for anchor in anchors.values():
        net = start.cells[anchor][1]["SI"]
        while net in start.driver and start.driver[net][0]:
            driver = start.driver[net][0]
            if not start.cells[driver][0].startswith(("BUF", "HB")):
                break
            links.append(driver)
            net = start.cells[driver][1]["A"]

    for master, name, pins in start_module.instances:
        if name in removed:
            continue
        text = dict(pins)
        for pin in list(text):
            if (name, pin) in edits:
                text[pin] = net_text(edits[(name, pin)])
        instances.append((master, name, text))
    cell_names = {}
    for name in sorted(new_cells):
        master, bits = synth.cells[name]
        cell_names[name] = fresh(name)
        instances.append((master, cell_names[name],
                          {pin: net_text(mapping[net]) for pin, net in bits.items()}))
    for name in added:
        bits = synth.cells[name][1]
        anchor_bits = start.cells[anchors[name]][1]
        instances.append((args.scan_master, name, {
            "CLK": net_text(anchor_bits["CLK"]),
            "D": net_text(mapping[bits["D"]]),
            "QN": net_text(mapping[bits["QN"]]),
            "SE": net_text(anchor_bits["SE"]),
            "SI": net_text(anchor_bits["SI"]),
        }))

    wires = [wire for wire in start_module.wires if wire not in dead_nets]
    new_wires = sorted({mapping[net] for net in mapping if mapping[net].startswith(args.prefix)})
    write(args.out, start_module, wires + new_wires, instances)

    # Report
    lines = [
        f"registers matched {len(registers) + len(unchanged)}, next state unchanged {len(unchanged)}, "
        f"changed {len(kept)}, new {len(added)}",
        f"new cone cells {len(new_cells)}, starting nets {len(new_starts)}",
        f"old cone cells {len(old_cells)}, removed {len(removed)}, kept for other loads {len(old_cells) - len(removed)}",
        f"nets removed {len(dead_nets)}, nets added {len(new_wires)}",
        f"cells added {len(new_cells) + len(added)}",
    ]
    for name in added:
        lines.append(f"new register {name}: clock {start.cells[anchors[name]][1]['CLK']}, "
                     f"scan ahead of {anchors[name]}")
    lines.append("changed registers:")
    lines += [f"  {name}" for name in kept]
    lines.append("scan link buffers:")
    lines += [f"  {name} {start.cells[name][0]}" for name in sorted(links)]
    lines.append("removed:")
    lines += [f"  {name} {start.cells[name][0]}" for name in sorted(removed)]
    lines.append("added:")
    lines += [f"  {cell_names[name]} {synth.cells[name][0]}" for name in sorted(new_cells)]
    lines += [f"  {name} {args.scan_master}" for name in added]
    open(args.report, "w").write("\n".join(lines) + "\n")
    endpoints = sorted({f"{name.lstrip(chr(92))}/D" for name in kept + added}
                       | {f"{name.lstrip(chr(92))}/SI" for name in added + list(anchors.values())})
    open(args.endpoints, "w").write("\n".join(endpoints) + "\n")
    print("\n".join(lines[:5 + len(added)]))


def net_text(net):
    return net + " " if net.startswith("\\") else net


def only_module(modules):
    if len(modules) != 1:
        sys.exit(f"eco: expected one module, found {len(modules)}")
    return next(iter(modules.values()))


def write(path, module, wires, instances):
    out = [f"module {module.name} ({', '.join(module.port_order)});"]
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        out.append(f"  {direction}{width} {net_text(name)};")
    for name in wires:
        if name in module.ports:
            continue
        declared = module.wires.get(name)
        width = f" [{declared[1]}:{declared[2]}]" if declared and declared[1] is not None else ""
        out.append(f"  wire{width} {net_text(name)};")
    for master, name, pins in instances:
        connections = ",\n    ".join(f".{pin}({text})" for pin, text in pins.items())
        out.append(f"  {master} {net_text(name)}({connections});")
    out.append("endmodule")
    open(path, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
