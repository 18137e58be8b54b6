#!/usr/bin/env python3
"""Copies of the bank and the top whose latency or hot-lock figure misses its limit."""

import argparse
import pathlib
import re
import sys

# Ports of tsu_bank in their order, with widths
BANK_PORTS = [
    ("input", "clk", 1), ("input", "rst_n", 1), ("input", "req_valid", 16), ("input", "req_data", 16 * 33),
    ("output", "req_deq", 16), ("output", "gnt_n_valid", 1), ("output", "gnt_n_data", 28),
    ("input", "gnt_n_credit", 1), ("output", "gnt_s_valid", 1), ("output", "gnt_s_data", 28),
    ("input", "gnt_s_credit", 1), ("output", "init_done", 1), ("output", "err_release", 1),
    ("output", "err_invalid", 1), ("output", "err_parity", 1), ("input", "scan_en", 1),
    ("input", "test_mode", 1), ("input", "scan_in", 2), ("output", "scan_out", 2),
]


def late_wrapper(name, inner, ends, cycles):
    """Module name with tsu_bank's ports around inner, its grants at the given ends some cycles late."""
    late = {f"gnt_{end[0]}_{field}" for end in ends for field in ("valid", "data")}
    widths = {port: width for _, port, width in BANK_PORTS}
    delay = "a cycle" if cycles == 1 else f"{cycles} cycles"
    lines = [f"// Written by tests/cases/results_bad/make_bad.py: {inner} with the {' and '.join(ends)} grants "
             f"{delay} late", "", f"module {name} ("]
    ports = []
    for direction, port, width in BANK_PORTS:
        span = f"[{width - 1}:0] " if width > 1 else ""
        ports.append(f"  {direction} wire {span}{port}")
    lines.append(",\n".join(ports))
    lines += [");", ""]
    for port in sorted(late):
        span = f"[{widths[port] - 1}:0] " if widths[port] > 1 else ""
        lines.append(f"  wire {span}{port}_early;")
        lines.append(f"  reg  {span}{port}_stage [1:{cycles}];")
        lines.append(f"  assign {port} = {port}_stage[{cycles}];")
    lines += ["", f"  {inner} u_inner ("]
    lines.append(",\n".join(f"    .{port}({port}_early)" if port in late else f"    .{port}({port})"
                            for _, port, _ in BANK_PORTS))
    lines += ["  );", "", "  always @(posedge clk) begin"]
    for port in sorted(late):
        early = f"rst_n & {port}_early" if port.endswith("_valid") else f"{port}_early"
        lines.append(f"    {port}_stage[1] <= {early};")
        for stage in range(2, cycles + 1):
            stage_in = f"rst_n & {port}_stage[{stage - 1}]" if port.endswith("_valid") else f"{port}_stage[{stage - 1}]"
            lines.append(f"    {port}_stage[{stage}] <= {stage_in};")
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def substitute(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"make_bad: {what} not found")
    return result


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    wrapper = sub.add_parser("late", help="wrapper with late grants")
    wrapper.add_argument("--name", required=True)
    wrapper.add_argument("--inner", required=True)
    wrapper.add_argument("--ends", required=True, help="north, south or north,south")
    wrapper.add_argument("--cycles", type=int, default=1)
    wrapper.add_argument("out", type=pathlib.Path)
    rename = sub.add_parser("rename", help="copy with module tsu_bank renamed")
    rename.add_argument("--to", required=True)
    rename.add_argument("source", type=pathlib.Path)
    rename.add_argument("out", type=pathlib.Path)
    instance = sub.add_parser("instance", help="copy with bank instances of another module")
    instance.add_argument("--instance", required=True, action="append")
    instance.add_argument("--module", required=True)
    instance.add_argument("source", type=pathlib.Path)
    instance.add_argument("out", type=pathlib.Path)
    bubble = sub.add_parser("bubble", help="arbiter copy that starts nothing in the cycle after an issue")
    bubble.add_argument("source", type=pathlib.Path)
    bubble.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    if args.command == "late":
        ends = args.ends.split(",")
        if not set(ends) <= {"north", "south"}:
            sys.exit(f"make_bad: ends {args.ends}")
        if args.cycles < 1:
            sys.exit(f"make_bad: {args.cycles} cycles")
        text = late_wrapper(args.name, args.inner, ends, args.cycles)
        delay = "a cycle" if args.cycles == 1 else f"{args.cycles} cycles"
        note = f"{args.name}: {args.inner} with the {' and '.join(ends)} grants {delay} late"
    else:
        text = args.source.read_text()
        if args.command == "rename":
            text = substitute(text, r"^module\s+tsu_bank\b", f"module {args.to}", "module tsu_bank")
            note = f"tsu_bank of {args.source} renamed {args.to}"
        elif args.command == "instance":
            for name in args.instance:
                text = substitute(text, r"^(\s*)tsu_bank(\s+" + re.escape(name) + r"\s*\()",
                                  r"\1" + args.module + r"\2", f"instance tsu_bank {name}")
            note = f"{' '.join(args.instance)} of {args.source} made {args.module}"
        else:
            text = substitute(text, r"^(\s*)assign issue_valid = enable & \(\|head_valid\);",
                              r"\1reg issued_before;\n\n"
                              r"\1always @(posedge clk) begin\n"
                              r"\1  issued_before <= rst_n & issue_valid;\n"
                              r"\1end\n\n"
                              r"\1assign issue_valid = enable & (|head_valid) & ~issued_before;",
                              "the arbiter's issue_valid")
            note = f"arbiter of {args.source} idle in the cycle after each issue"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"make_bad: {note}, in {args.out}")


if __name__ == "__main__":
    main()
