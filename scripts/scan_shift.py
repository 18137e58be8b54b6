#!/usr/bin/env python3
"""Scan chains of a final netlist: trace from the netlist, bench to shift them, and the verdict."""

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUFx|HB\dxp)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
CLOCK_PERIOD_NS = 10


def base(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def load_map(module, blocks):
    """Scan-relevant loads of every net, and the output net of every scan element."""
    loads = {}
    outputs = {}
    for index, (master, name, pins) in enumerate(module.instances):
        cell = base(master)
        if SCAN_FLOP.match(cell):
            for bit in module.expand(pins.get("SI", "")):
                loads.setdefault(bit, []).append(("flop", index, None))
            outputs[index] = module.expand(pins.get("QN", ""))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            for bit in module.expand(pins.get("A", "")):
                loads.setdefault(bit, []).append(("stage", index, bool(INVERTER.match(cell))))
            outputs[index] = module.expand(pins.get("Y", ""))
        elif master in blocks:
            bits = module.expand(pins.get("scan_in", ""))
            for position, bit in enumerate(bits):
                loads.setdefault(bit, []).append(("block", index, len(bits) - 1 - position))
            outputs[index] = module.expand(pins.get("scan_out", ""))
    return loads, outputs


def next_element(net, loads, outputs, scan_outs):
    """Scan elements reached from a net through buffers and inverters, with the inversions met."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outs:
            found.append(("port", scan_outs[net], None, inversions))
        for kind, index, detail in loads.get(net, []):
            if kind == "stage":
                for output in outputs[index]:
                    pending.append((output, inversions + (1 if detail else 0)))
            else:
                found.append((kind, index, detail, inversions))
    return found


def trace(module, blocks):
    loads, outputs = load_map(module, blocks)
    chain_count = len(module.port_bits("scan_in"))
    scan_outs = {bit: int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in module.port_bits("scan_out")}
    flops = {index for index, (master, _, _) in enumerate(module.instances) if SCAN_FLOP.match(base(master))}
    on_chain = set()
    used_block_chains = set()
    chains = []
    errors = []

    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        length = own = inverted = 0
        blocks_met = []
        order = []
        end = None
        while end is None:
            found = next_element(net, loads, outputs, scan_outs)
            if len(found) != 1:
                where = "scan_in" if length == 0 else f"after element {length}"
                errors.append(f"chain {chain}: {where} reaches {len(found)} scan loads, one expected")
                break
            kind, index, detail, inversions = found[0]
            inverted ^= inversions & 1
            if kind == "port":
                end = index
            elif kind == "flop":
                if index in on_chain:
                    errors.append(f"chain {chain}: flop {module.instances[index][1]} is met twice")
                    break
                on_chain.add(index)
                order.append(module.instances[index][1])
                length += 1
                own += 1
                inverted ^= 1
                net = outputs[index][0] if outputs[index] else None
            else:
                master, name, _ = module.instances[index]
                block_chain = blocks[master][detail]
                if (index, detail) in used_block_chains:
                    errors.append(f"chain {chain}: {name} chain {detail} is met twice")
                    break
                used_block_chains.add((index, detail))
                length += block_chain["length"]
                inverted ^= block_chain["invert"]
                blocks_met.append(f"{name}/{detail}")
                order.append(f"{name}/{detail}")
                net = outputs[index][len(outputs[index]) - 1 - block_chain["scan_out"]]
        if end is None:
            continue
        if end != chain:
            errors.append(f"chain {chain}: ends at scan_out[{end}]")
        chains.append({"scan_in": chain, "scan_out": end, "length": length, "flops": own,
                       "invert": inverted, "blocks": blocks_met, "order": order})

    missed = sorted(module.instances[index][1] for index in flops - on_chain)
    if missed:
        errors.append(f"{len(missed)} scan flops are on no chain, such as {' '.join(missed[:3])}")
    return {"module": module.name, "scan_flops": len(flops), "chains": chains, "errors": errors}


def command_trace(args):
    blocks = {}
    for block in args.block:
        data = json.loads(pathlib.Path(block).read_text())
        if data["errors"]:
            sys.exit(f"scan: the trace of {data['module']} has errors")
        blocks[data["module"]] = {chain["scan_in"]: chain for chain in data["chains"]}
    module = netlist.read(args.netlist)[args.top]
    result = trace(module, blocks)
    pathlib.Path(args.out).write_text(json.dumps(result, indent=1) + "\n")

    print(f"scan trace of {result['module']}: {result['scan_flops']} scan flops, {len(result['chains'])} chains")
    for chain in result["chains"]:
        through = f", through {' '.join(chain['blocks'])}" if chain["blocks"] else ""
        print(f"  chain {chain['scan_in']:2d}: {chain['length']} flops ({chain['flops']} own{through}), "
              f"{'inverting' if chain['invert'] else 'true'}")
    for error in result["errors"]:
        print(f"  FAIL {error}")
    if result["errors"]:
        sys.exit(1)


def pattern(length):
    """0011 over the first half, then a one followed by ever longer runs of zeros."""
    half = length // 2
    bits = [1 if t % 4 >= 2 else 0 for t in range(half)]
    gap = 1
    while len(bits) < length:
        bits += [1] + [0] * gap
        gap += 1
    return bits[:length]


def stimulus(trace_data):
    chains = len(trace_data["chains"])
    longest = max(chain["length"] for chain in trace_data["chains"])
    cycles = 2 * longest + chains + 64
    base_pattern = pattern(cycles)
    # Chain c takes the pattern c cycles late, so that a chain read at another's output shows.
    streams = [[0] * chain + base_pattern[:cycles - chain] for chain in range(chains)]
    return cycles, streams


def command_bench(args):
    trace_data = json.loads(pathlib.Path(args.trace).read_text())
    module = netlist.read(args.netlist, keep=lambda master: False)[trace_data["module"]]
    cycles, streams = stimulus(trace_data)
    chains = len(streams)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["".join(str(streams[chain][t]) for chain in reversed(range(chains))) for t in range(cycles)]
    (out / "stimulus.txt").write_text("\n".join(lines) + "\n")

    connections = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        if port == "clk":
            value = "clk"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    template = pathlib.Path(args.template).read_text()
    bench = (template.replace("@MODULE@", module.name)
             .replace("@CONNECTIONS@", ",\n".join(connections))
             .replace("@CHAINS@", str(chains))
             .replace("@CYCLES@", str(cycles))
             .replace("@PERIOD@", str(CLOCK_PERIOD_NS))
             .replace("@STIMULUS@", str((out / "stimulus.txt").resolve()))
             .replace("@DUMP@", str((out / "scan_out.txt").resolve())))
    (out / "scan_shift_tb.sv").write_text(bench)
    print(f"scan bench: {chains} chains, {cycles} shift cycles")


def first_match(observed, expected, longest_window):
    """Smallest delay at which the observed stream repeats the expected one to its end."""
    for delay in range(len(observed) - longest_window + 1):
        if observed[delay:] == expected[:len(observed) - delay]:
            return delay
    return None


def command_check(args):
    trace_data = json.loads(pathlib.Path(args.trace).read_text())
    cycles, streams = stimulus(trace_data)
    dump = pathlib.Path(args.dump)
    rows = dump.read_text().split() if dump.exists() else []
    chains = len(streams)
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        print(f"scan shift: the dump has {len(rows)} rows, {cycles} expected")
        print(f"{trace_data['module']} scan shift: 0 passed, {chains} failed")
        sys.exit(1)

    longest = max(chain["length"] for chain in trace_data["chains"])
    failed = 0
    print(f"scan shift of {trace_data['module']}: {chains} chains, {cycles} cycles")
    for chain in trace_data["chains"]:
        index = chain["scan_in"]
        observed = "".join(row[chains - 1 - index] for row in rows)
        sent = "".join(str(bit) for bit in streams[index])
        flipped = sent.translate(str.maketrans("01", "10"))
        expected = flipped if chain["invert"] else sent
        length = chain["length"]
        exact = observed[length:] == expected[:cycles - length]

        # Measured delay and polarity, for the report
        measured = None
        for polarity, reference in (("true", sent), ("inverting", flipped)):
            delay = first_match(observed, reference, longest + 32)
            if delay is not None and (measured is None or delay < measured[0]):
                measured = (delay, polarity)
        seen = f"{measured[0]} cycles, {measured[1]}" if measured else "no delay matches"
        unknown = sum(1 for value in observed[length:] if value not in "01")
        verdict = "pass" if exact and unknown == 0 else "FAIL"
        if verdict == "FAIL":
            failed += 1
        print(f"  {verdict} chain {index:2d}: traced {length} flops, "
              f"{'inverting' if chain['invert'] else 'true'}; measured {seen}; "
              f"{unknown} unknown bits after the fill")
    print(f"{trace_data['module']} scan shift: {chains - failed} passed, {failed} failed")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace", help="chains from scan_in to scan_out through SI and QN")
    trace_parser.add_argument("--netlist", required=True)
    trace_parser.add_argument("--top", required=True)
    trace_parser.add_argument("--block", action="append", default=[], help="trace of a block inside")
    trace_parser.add_argument("--out", required=True)
    bench_parser = commands.add_parser("bench", help="bench and stimulus of the shift")
    bench_parser.add_argument("--netlist", required=True)
    bench_parser.add_argument("--trace", required=True)
    bench_parser.add_argument("--template", required=True)
    bench_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check", help="the shifted streams against the trace")
    check_parser.add_argument("--trace", required=True)
    check_parser.add_argument("--dump", required=True)
    args = parser.parse_args()
    {"trace": command_trace, "bench": command_bench, "check": command_check}[args.command](args)


if __name__ == "__main__":
    main()
