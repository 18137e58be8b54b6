#!/usr/bin/env python3
"""Judge of the constraint coverage sessions of the top, and a reading of the SDC files themselves.

For each mode and corner: no timer warning while the SDC is read (a name that matches nothing is
one; the codes in the --ignore file aside), no finding of check_setup on a pin that switches, and
the registers on port paths within the limit of the mean clock arrival at the top's registers; at
the typical corner, the slew at every clock pin within its limit. For each SDC: every exception or
case analysis has a comment right above or after it and names what it applies to, the on-chip
variation derates are set, and nothing annotates delays or makes a net ideal.
"""

import argparse
import re
import sys
from pathlib import Path

KINDS = ("no_input_delay", "no_output_delay", "multiple_clock", "no_clock", "unconstrained_endpoints",
         "loops", "generated_clocks")
NEEDED = ("period_ps", "registers", "mean_arrival_ps", "port_registers", "port_register_offset_ps",
          "clock_pin_slew_ps", "complete") + tuple(f"check_{kind}" for kind in KINDS) + tuple(f"held_{kind}" for kind in KINDS)
EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_clock_groups", "set_disable_timing", "set_logic_zero", "set_logic_one", "set_logic_dc",
              "set_sense", "set_clock_sense", "create_generated_clock")
PATH_EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
FORBIDDEN = ("set_annotated_delay", "set_annotated_check", "set_ideal_network", "set_ideal_net",
             "set_ideal_latency", "set_ideal_transition", "set_assigned_delay", "set_assigned_check",
             "set_assigned_transition", "read_sdf")
# Least derates: (option, delay kind, library cell or None) -> bound
DERATES = {("-early", "-cell_delay", None): 0.95, ("-late", "-cell_delay", None): 1.05,
           ("-early", "-net_delay", None): 0.95, ("-late", "-net_delay", None): 1.05,
           ("-early", "-cell_delay", "fakeregfile_128x64"): 0.90, ("-late", "-cell_delay", "fakeregfile_128x64"): 1.10}


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 2:
            raise ValueError(f"{path}:{number}: no value for {words[0]}")
        figures[words[0]] = words[1:]
    return figures


def read_ignored(path):
    """Message codes that are left out of the warnings, one a line with its reason."""
    codes = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2:
            raise ValueError(f"{path}:{number}: a code without its reason")
        codes.add(words[0])
    return codes


def sdc_warnings(log, ignored):
    """Timer warnings and errors printed while the SDC was read, or None without both markers."""
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    try:
        begin = lines.index("constraints: sdc begin")
        end = lines.index("constraints: sdc end")
    except ValueError:
        return None
    found = []
    for line in lines[begin + 1:end]:
        if not re.search(r"warning|error", line, re.IGNORECASE):
            continue
        code = re.search(r"\[(?:WARNING|ERROR) (\S+)\]", line)
        if code and code.group(1) in ignored and "ERROR" not in line:
            continue
        found.append(line)
    return found


def first_findings(folder, kind, count=3):
    path = Path(folder) / "findings.txt"
    if not path.is_file():
        return []
    names = [line.split()[2] for line in path.read_text().splitlines()
             if len(line.split()) == 3 and line.split()[:2] == [kind, "open"]]
    return names[:count]


def judge_session(folder, args, summary, checks):
    name = Path(folder).name
    path = Path(folder) / "figures.txt"
    if not path.is_file():
        checks.append((f"{name}_session", False, f"no figures in {path}; see {Path(folder) / 'session.log'}"))
        return
    try:
        figures = read_figures(path)
        missing = [key for key in NEEDED if key not in figures]
        if missing:
            raise KeyError(", ".join(missing))
        mode, corner = figures["mode"][0], figures["corner"][0]
        values = {key: float(figures[key][0]) for key in NEEDED}
    except (ValueError, KeyError, IndexError) as fault:
        checks.append((f"{name}_session", False, f"unreadable figures in {path}: {fault}"))
        return
    prefix = f"{mode}_{corner}"
    for key, words in figures.items():
        if key not in ("mode", "corner", "complete"):
            summary.append(f"{prefix}_{key} {' '.join(words)}")
    complete = values["complete"] == 1 and values["registers"] > 0 and values["port_registers"] > 0
    checks.append((f"{prefix}_session", complete, "complete" if complete else "incomplete session"))

    warnings = sdc_warnings(Path(folder) / "session.log", args.ignored)
    if warnings is None:
        checks.append((f"{prefix}_sdc_read", False, "the session log has no markers around the SDC"))
    else:
        checks.append((f"{prefix}_sdc_read", not warnings,
                       "no warning" if not warnings else f"{len(warnings)} warnings, first: {warnings[0].strip()}"))
    for kind in KINDS:
        count = int(values[f"check_{kind}"])
        held = int(values[f"held_{kind}"])
        detail = f"{count} on switching pins ({held} on constant pins left out)"
        if count:
            detail += f", such as {', '.join(first_findings(folder, kind))}"
        checks.append((f"{prefix}_{kind}", count == 0, detail))
    if corner == "typical":
        slew = values["clock_pin_slew_ps"]
        checks.append((f"{prefix}_clock_pin_slew_ps", slew <= args.clock_slew_ps,
                       f"{slew:.1f} at {' '.join(figures['clock_pin_slew_ps'][1:])}, at most {args.clock_slew_ps:g}"))
    limit = min(args.port_pct / 100 * values["period_ps"], args.port_ps)
    offset = values["port_register_offset_ps"]
    where = " ".join(figures["port_register_offset_ps"][1:])
    checks.append((f"{prefix}_port_register_offset_ps", abs(offset) <= limit,
                   f"{offset:+.1f} at {where}, within {limit:.1f} of the mean over {int(values['port_registers'])} "
                   f"port registers"))


def commands(text):
    """(line number, command words, comment beside it or next to it) for each command of an SDC."""
    lines = text.splitlines()
    found = []
    for index, line in enumerate(lines):
        stripped = line.strip()
        if not stripped or stripped.startswith("#") or stripped in ("}", "{"):
            continue
        body, _, trailing = stripped.partition(";#")
        words = body.split()
        above = index > 0 and lines[index - 1].strip().startswith("#")
        below = index + 1 < len(lines) and lines[index + 1].strip().startswith("#")
        found.append((index + 1, words, above or below or bool(trailing.strip())))
    return found


def judge_sdc(mode, path, checks):
    path = Path(path)
    if not path.is_file():
        checks.append((f"{mode}_sdc_file", False, f"{path} is missing"))
        return
    text = path.read_text()
    uncommented, blankets, forbidden = [], [], []
    derates = {}
    for number, words, commented in commands(text):
        command = words[0]
        if command in FORBIDDEN:
            forbidden.append(f"{path}:{number} {command}")
        if command in EXCEPTIONS and not commented:
            uncommented.append(f"{path}:{number} {command}")
        if command in PATH_EXCEPTIONS and not any(re.match(r"^-(rise_|fall_)?(from|to|through)$", word)
                                                  for word in words):
            blankets.append(f"{path}:{number} {command}")
        if command == "set_timing_derate":
            option = next((word for word in words if word in ("-early", "-late")), None)
            kind = next((word for word in words if word in ("-cell_delay", "-net_delay")), None)
            cell = next((m.group(1) for word in words for m in [re.search(r"\*/(\w+)\]", word)] if m), None)
            numbers = [word for word in words if re.fullmatch(r"[0-9.]+", word)]
            if option and kind and numbers:
                derates[(option, kind, cell)] = float(numbers[-1])
    checks.append((f"{mode}_sdc_exceptions_commented", not uncommented,
                   "every exception and case analysis has a comment" if not uncommented
                   else f"{len(uncommented)} without a comment: {', '.join(uncommented)}"))
    checks.append((f"{mode}_sdc_no_blanket", not blankets,
                   "every path exception names its paths" if not blankets
                   else f"{len(blankets)} name no paths: {', '.join(blankets)}"))
    checks.append((f"{mode}_sdc_nothing_annotated", not forbidden,
                   "no annotated delay or ideal net" if not forbidden else ", ".join(forbidden)))
    short = []
    for key, bound in DERATES.items():
        value = derates.get(key)
        if value is None or (key[0] == "-early" and value > bound) or (key[0] == "-late" and value < bound):
            short.append(f"{' '.join(part for part in key if part)} {value if value is not None else 'unset'}")
    checks.append((f"{mode}_sdc_derates", not short,
                   "5% on cells and nets, 10% on the register files" if not short else ", ".join(short)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port-pct", type=float, required=True)
    parser.add_argument("--port-ps", type=float, required=True)
    parser.add_argument("--clock-slew-ps", type=float, required=True, help="at the typical corner")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, read as text")
    parser.add_argument("--ignore", help="file of warning codes left out, each with its reason")
    parser.add_argument("--summary", required=True)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()
    args.ignored = read_ignored(args.ignore) if args.ignore else set()

    summary = [f"limit_port_register_offset min({args.port_pct:g}% of the period, {args.port_ps:g} ps)"]
    checks = []
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        judge_sdc(mode, path, checks)
    for folder in args.sessions:
        judge_session(folder, args, summary, checks)

    failed = sum(1 for _, ok, _ in checks if not ok)
    for key, ok, detail in checks:
        line = f"check_{key} {'PASS' if ok else 'FAIL'} {detail}"
        summary.append(line)
        print(line)
    verdict = f"constraints {'FAIL' if failed else 'PASS'} {len(checks) - failed} passed, {failed} failed"
    summary.append(verdict)
    print(verdict)
    Path(args.summary).write_text("\n".join(summary) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
