#!/usr/bin/env python3
"""Figures of the latency and hot-lock runs in one folder, and whether they meet the limits."""

import argparse
import json
import pathlib
import re
import sys

LATENCY_MAX_CYCLES = 15
HOT_LOCK_MIN = 1000.0
ENGINES = 16
BANKS = 8

# The interface's bank ports section puts req_deq three edges after the sampling edge.
# The bank runs report the edge they see, and a difference is listed, not failed.
INTERFACE_DEQUEUE_EDGES = 3

RUNS = ("bank_latency", "bank_hot_lock", "top_latency", "top_hot_lock")

TOP_PROBE = re.compile(r"^PROBE latency bank (\d+) grants (\d+) engines (\d+) min (-?\d+) max (-?\d+)$")
BANK_PROBE = re.compile(r"^PROBE latency engine (\d+) end (north|south) acquires (\d+) min (-?\d+) max (-?\d+) "
                        r"dequeue (-?\d+) to (-?\d+)$")
UNMATCHED = re.compile(r"^PROBE unmatched answers (\d+)$")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")


class Verdict:
    def __init__(self):
        self.lines = []
        self.misses = 0
        self.notes = []

    def row(self, ok, what, value):
        self.lines.append(f"  {'pass' if ok else 'MISS'}  {what:<34} {value}")
        self.misses += 0 if ok else 1

    def fail(self, what, why):
        self.row(False, what, why)


def read_run(folder, name, verdict):
    """Log lines of a run, or None when it left no log or exit code."""
    log = folder / f"{name}.log"
    code = folder / f"{name}.rc"
    if not log.is_file() or not code.is_file():
        verdict.fail(f"{name} run", f"no log or exit code in {folder}")
        return None
    lines = log.read_text(errors="replace").splitlines()
    status = code.read_text().strip()
    passed = status == "0" and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    verdict.row(passed, f"{name} bench", f"exit {status or 'missing'}, "
                f"{'BENCH PASS' if passed else 'no BENCH PASS'} ({log})")
    for line in lines:
        if line.startswith("PROBE") and not (TOP_PROBE.match(line) or BANK_PROBE.match(line)
                                             or UNMATCHED.match(line)):
            verdict.fail(f"{name} probe", f"line not understood: {line}")
    return lines


def figures(lines):
    found = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            found.setdefault(match.group(1), []).append(match.group(2))
    return found


def latency_groups(verdict, run, groups, noun):
    """Every group's latency must be one value, the same for all groups, and within the bound.

    Groups away from the most common value are the ones marked."""
    pairs = [(low, high) for _, low, high, _ in groups]
    usual = max(sorted(set(pairs)), key=pairs.count)
    for label, low, high, count in groups:
        ok = low == high and (low, high) == usual and high <= LATENCY_MAX_CYCLES
        verdict.row(ok, f"{run} {noun} {label}", f"{low} to {high} cycles, {count}")
    spread = sorted({value for pair in pairs for value in pair})
    if len(spread) != 1:
        verdict.fail(f"{run} equal at every {noun}", f"latencies {spread} differ")
        return None
    if spread[0] > LATENCY_MAX_CYCLES:
        verdict.fail(f"{run} within {LATENCY_MAX_CYCLES} cycles", f"{spread[0]} cycles")
    return spread[0]


def check_top_latency(lines, verdict, result):
    rows = {}
    for line in lines:
        match = TOP_PROBE.match(line)
        if match:
            bank, grants, engines, low, high = map(int, match.groups())
            rows[bank] = (grants, engines, low, high)
    if sorted(rows) != list(range(BANKS)):
        verdict.fail("top_latency banks", f"probe lines for banks {sorted(rows)}, expected 0 to {BANKS - 1}")
        return
    groups = []
    for bank, (grants, engines, low, high) in sorted(rows.items()):
        if engines != ENGINES:
            verdict.fail(f"top_latency bank {bank} engines", f"grants from {engines} of {ENGINES} engines")
        groups.append((f"{bank}", low, high, f"{grants} grants from {engines} engines"))
    unmatched = [int(m.group(1)) for m in map(UNMATCHED.match, lines) if m]
    if unmatched != [0]:
        verdict.fail("top_latency answers matched", f"unmatched answers {unmatched or 'not reported'}")
    common = latency_groups(verdict, "top_latency", groups, "bank")

    # The probe and the bench count the same cycles
    bench = figures(lines)
    pair = (bench.get("latency_min_cycles"), bench.get("latency_max_cycles"))
    lowest = min(low for _, low, _, _ in groups)
    highest = max(high for _, _, high, _ in groups)
    shown = [",".join(values) if values else "none" for values in pair]
    agree = pair == ([str(lowest)], [str(highest)])
    verdict.row(agree, "top_latency bench and probe agree",
                f"bench {shown[0]} to {shown[1]}, probe {lowest} to {highest} cycles")
    result["top_latency"] = {"banks": {str(b): {"grants": g, "engines": e, "min": lo, "max": hi}
                                       for b, (g, e, lo, hi) in sorted(rows.items())},
                             "equal": common}


def check_bank_latency(lines, verdict, result):
    rows = {}
    for line in lines:
        match = BANK_PROBE.match(line)
        if match:
            engine, side, acquires, low, high, deq_low, deq_high = match.groups()
            rows[int(engine)] = (side, int(acquires), int(low), int(high), int(deq_low), int(deq_high))
    if sorted(rows) != list(range(ENGINES)):
        verdict.fail("bank_latency lanes", f"probe lines for engines {sorted(rows)}, expected 0 to {ENGINES - 1}")
        return
    groups = []
    for engine, (side, acquires, low, high, _, _) in sorted(rows.items()):
        if acquires == 0:
            verdict.fail(f"bank_latency engine {engine}", "no acquire granted")
        groups.append((f"{engine} ({side})", low, high, f"{acquires} acquires"))
    common = latency_groups(verdict, "bank_latency", groups, "engine")
    dequeue = sorted({value for *_, deq_low, deq_high in rows.values() for value in (deq_low, deq_high)})
    if dequeue != [INTERFACE_DEQUEUE_EDGES]:
        verdict.notes.append(f"bank_latency: req_deq {' or '.join(map(str, dequeue))} edges after the sampling "
                             f"edge, the interface gives {INTERFACE_DEQUEUE_EDGES} (not a limit of this check)")
    result["bank_latency"] = {"engines": {str(e): {"end": s, "acquires": a, "min": lo, "max": hi,
                                                   "dequeue": [dl, dh]}
                                          for e, (s, a, lo, hi, dl, dh) in sorted(rows.items())},
                              "equal": common}


def check_hot_lock(run, lines, verdict, result):
    values = figures(lines).get("hot_lock_ops_per_kcycle", [])
    if len(values) != 1:
        verdict.fail(f"{run} figure", f"{len(values)} hot_lock_ops_per_kcycle lines, expected one")
        return
    try:
        value = float(values[0])
    except ValueError:
        verdict.fail(f"{run} figure", f"hot_lock_ops_per_kcycle {values[0]} is not a number")
        return
    verdict.row(value >= HOT_LOCK_MIN, f"{run} per 1,000 cycles", f"{values[0]} (at least {HOT_LOCK_MIN:.0f})")
    result[run] = {"hot_lock_ops_per_kcycle": value}


def command_check(args):
    folder = pathlib.Path(args.folder)
    runs = args.runs.split(",")
    unknown = [run for run in runs if run not in RUNS]
    if unknown:
        sys.exit(f"results: unknown runs {unknown}")
    verdict = Verdict()
    result = {"label": args.label}
    provenance = folder / "provenance.txt"
    header = provenance.read_text().rstrip().splitlines() if provenance.is_file() else ["no provenance.txt"]
    for run in runs:
        lines = read_run(folder, run, verdict)
        if lines is None:
            continue
        if run == "top_latency":
            check_top_latency(lines, verdict, result)
        elif run == "bank_latency":
            check_bank_latency(lines, verdict, result)
        else:
            check_hot_lock(run, lines, verdict, result)

    report = [f"results {args.label}"] + [f"  {line}" for line in header] + verdict.lines
    report += [f"  note  {note}" for note in verdict.notes]
    report.append(f"RESULTS {'PASS' if verdict.misses == 0 else 'FAIL'} {args.label}: "
                  f"{verdict.misses} of {len(verdict.lines)} rows missed")
    print("\n".join(report))
    (folder / "figures.txt").write_text("\n".join(report) + "\n")
    result["misses"] = verdict.misses
    result["notes"] = verdict.notes
    (folder / "figures.json").write_text(json.dumps(result, indent=1) + "\n")
    return 0 if verdict.misses == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--runs", default=",".join(RUNS))
    sys.exit(command_check(parser.parse_args()))


if __name__ == "__main__":
    main()
