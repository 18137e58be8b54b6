#!/usr/bin/env python3
"""Reset from an unknown state: bench from a netlist's ports, and the verdict on its outputs."""

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

CONTROL = re.compile(r"valid|ready|credit|done|deq|^err_")
CLOCK_PERIOD_NS = 10
CYCLES_AFTER_RESET = 200


def reset_stages(params, name):
    match = re.search(r"\b" + name + r"\s*=\s*(\d+)\s*;", pathlib.Path(params).read_text())
    if not match:
        sys.exit(f"reset_x: no {name} in {params}")
    return int(match.group(1))


def classify(module):
    """Output ports as control, data under a valid, or other, with their widths."""
    outputs = {}
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        if direction == "output":
            outputs[port] = 1 if msb is None else abs(msb - lsb) + 1
    classes = {}
    for port in outputs:
        valid = port.rsplit("_", 1)[0] + "_valid"
        if CONTROL.search(port):
            classes[port] = {"kind": "control"}
        elif valid in outputs and outputs[port] % outputs[valid] == 0:
            classes[port] = {"kind": "data", "valid": valid}
        else:
            classes[port] = {"kind": "other"}
        classes[port]["width"] = outputs[port]
    return classes


def command_bench(args):
    module = netlist.read(args.netlist, keep=lambda master: False)[args.top]
    stages = reset_stages(args.params, args.stages_name)
    reset_cycles = stages + 1 - args.short
    classes = classify(module)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    declarations, connections = [], []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        if port in ("clk", "rst_n"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            width = f"[{msb}:{lsb}] " if msb is not None else ""
            declarations.append(f"  wire {width}{port};")
            connections.append(f"    .{port}({port})")
    ports = list(classes)
    bench = (pathlib.Path(args.template).read_text()
             .replace("@MODULE@", module.name)
             .replace("@DECLARATIONS@", "\n".join(declarations))
             .replace("@CONNECTIONS@", ",\n".join(connections))
             .replace("@RESET_CYCLES@", str(reset_cycles))
             .replace("@CYCLES@", str(reset_cycles + CYCLES_AFTER_RESET))
             .replace("@PERIOD@", str(CLOCK_PERIOD_NS))
             .replace("@DUMP@", str((out / "outputs.txt").resolve()))
             .replace("@DUMP_FORMAT@", '"' + " ".join(["%b"] * len(ports)) + '"')
             .replace("@DUMP_ARGUMENTS@", ", ".join(ports)))
    (out / "reset_x_tb.sv").write_text(bench)
    setup = {"module": module.name, "label": args.label, "stages": stages, "reset_cycles": reset_cycles,
             "cycles": reset_cycles + CYCLES_AFTER_RESET, "low_until_stages": args.low_until_stages,
             "ports": ports, "classes": classes}
    (out / "setup.json").write_text(json.dumps(setup, indent=1) + "\n")
    print(f"reset bench: {module.name} {args.label}, rst_n low for {reset_cycles} cycles ({args.stages_name} = {stages}), "
          f"{len(ports)} output ports")


def lanes(value, lane_count):
    """Lanes of a dumped bus, lane 0 first."""
    bits = value[::-1]
    size = len(bits) // lane_count
    return [bits[lane * size:(lane + 1) * size] for lane in range(lane_count)]


def command_check(args):
    setup = json.loads(pathlib.Path(args.setup).read_text())
    ports, classes = setup["ports"], setup["classes"]
    dump = pathlib.Path(args.dump)
    rows = [line.split() for line in dump.read_text().splitlines()] if dump.exists() else []
    name = f"{setup['module']} {setup['label']}"
    if len(rows) != setup["cycles"] or any(len(row) != len(ports) for row in rows):
        print(f"reset check: the dump has {len(rows)} rows, {setup['cycles']} expected")
        print(f"{name} reset-x: 0 passed, 1 failed")
        sys.exit(1)

    # Row k holds the outputs just after edge k + 1, and the first edge that samples rst_n high is
    # cycle 0. The first low sample reaches the logic's synchronous reset through R stages, at the
    # last edge that samples rst_n low (cycle -1) when the reset has its minimum length R + 1.
    reset_cycles = setup["reset_cycles"]
    first_checked = reset_cycles - 1
    values = {port: [row[index] for row in rows] for index, port in enumerate(ports)}
    cycle = lambda row: row - reset_cycles  # noqa: E731
    passed = failed = 0

    print(f"reset from unknown state of {name}: rst_n low for {reset_cycles} cycles (R = {setup['stages']}), "
          f"outputs checked after every edge from cycle {cycle(first_checked)} to {cycle(len(rows) - 1)}")
    for port in ports:
        kind = classes[port]["kind"]
        series = values[port]
        unknown_rows = [row for row, value in enumerate(series) if re.search(r"[xXzZ]", value)]
        known_from = (unknown_rows[-1] + 1) if unknown_rows else 0
        late = [row for row in unknown_rows if row >= first_checked]
        if kind == "control":
            high = [row for row, value in enumerate(series) if "1" in value and row >= first_checked]
            first_high = f"first high in cycle {cycle(high[0])}" if high else "never high"
            problems = []
            if late:
                problems.append(f"unknown in {len(late)} cycles from cycle {cycle(late[0])}")
            if setup["low_until_stages"]:
                early = [row for row in high if cycle(row) <= setup["stages"]]
                if early:
                    problems.append(f"high in cycle {cycle(early[0])}, before leaving reset")
            verdict = "FAIL" if problems else "pass"
            detail = "; ".join(problems) if problems else f"known from cycle {cycle(known_from)}, {first_high}"
            print(f"  {verdict} control {port} [{classes[port]['width']}]: {detail}")
        elif kind == "data":
            valid = values[classes[port]["valid"]]
            lane_count = classes[classes[port]["valid"]]["width"]
            exposed = 0
            hidden = 0
            for row in range(first_checked, len(rows)):
                for lane, bits in enumerate(lanes(series[row], lane_count)):
                    if not re.search(r"[xXzZ]", bits):
                        continue
                    if valid[row][::-1][lane] == "0":
                        hidden += 1
                    else:
                        exposed += 1
            verdict = "FAIL" if exposed else "pass"
            print(f"  {verdict} data {port} [{classes[port]['width']}]: {exposed} lane cycles unknown while "
                  f"{classes[port]['valid']} is not low, {hidden} while it is low")
        else:
            print(f"  info other {port} [{classes[port]['width']}]: unknown in {len(late)} of the checked cycles")
            continue
        if verdict == "FAIL":
            failed += 1
        else:
            passed += 1
    print(f"{name} reset-x: {passed} passed, {failed} failed")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench_parser = commands.add_parser("bench", help="bench from the ports of a netlist")
    bench_parser.add_argument("--netlist", required=True)
    bench_parser.add_argument("--top", required=True)
    bench_parser.add_argument("--params", required=True, help="the sizes' include file")
    bench_parser.add_argument("--stages-name", required=True, help="the reset depth at the level's pin")
    bench_parser.add_argument("--short", type=int, default=0, help="cycles of reset taken off the minimum")
    bench_parser.add_argument("--low-until-stages", action="store_true",
                              help="control outputs stay low until the level leaves reset")
    bench_parser.add_argument("--label", default="netlist", help="what is simulated, for the report")
    bench_parser.add_argument("--template", required=True)
    bench_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check", help="the dumped outputs against the rules")
    check_parser.add_argument("--setup", required=True)
    check_parser.add_argument("--dump", required=True)
    args = parser.parse_args()
    {"bench": command_bench, "check": command_check}[args.command](args)


if __name__ == "__main__":
    main()
