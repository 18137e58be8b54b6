#!/usr/bin/env python3
"""Bad copies of the ECO's final netlist for the chain comparison, one fault class per copy."""

import re
import sys

FLOP = re.compile(r"\n\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(([^;]*)\);")
CELL = re.compile(r"\n\s*\w+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(([^;]*)\);")


def pin(body, name):
    match = re.search(r"\." + name + r"\(([^()]*)\)", body)
    return match.group(1).strip() if match else None


def flops(text):
    return {match.group(1).lstrip("\\"): match for match in FLOP.finditer(text)}


def named(found, register):
    names = [name for name in found if re.sub(r"\$.*$", "", name) == register]
    if len(names) != 1:
        sys.exit(f"make_bad: {len(names)} scan flops are named {register}")
    return names[0]


def rewire(text, edits):
    """edits maps a cell's match to {pin: net}, applied from the end of the file backwards."""
    for match, pins in sorted(edits.items(), key=lambda item: -item[0].start(2)):
        body = match.group(2)
        for name, net in pins.items():
            body, count = re.subn(r"\." + name + r"\([^()]*\)", f".{name}({net})", body)
            if count != 1:
                sys.exit(f"make_bad: {match.group(1)} has no {name} pin")
        text = text[:match.start(2)] + body + text[match.end(2):]
    return text


# Two new flops swap their places between chains, and one new flop swaps its SI net with its
# anchor's, so that it loops on its own output and leaves its chain. parity_banks[0] and [5] sit
# on different chains in both grades' ECO, which the expected lines rely on.
def new_flops(text):
    found = flops(text)
    first = found[named(found, "u_cfg.parity_banks[0]")]
    second = found[named(found, "u_cfg.parity_banks[5]")]
    looped = found[named(found, "u_cfg.parity_banks[7]")]
    anchor = found[named(found, "u_cfg.err_parity[7]")]
    print("make_bad: SI of u_cfg.parity_banks[0] and [5] swapped, SI of u_cfg.parity_banks[7] "
          "and u_cfg.err_parity[7] swapped")
    return rewire(text, {
        first: {"SI": pin(second.group(2), "SI")},
        second: {"SI": pin(first.group(2), "SI")},
        looped: {"SI": pin(anchor.group(2), "SI")},
        anchor: {"SI": pin(looped.group(2), "SI")},
    })


# The first two neighbours of the start joined by plain nets trade places, with the same flops on
# the same chain and the ECO's registers left alone.
def order(text):
    found = flops(text)
    by_si = {pin(match.group(2), "SI"): match for match in found.values()}
    by_si.pop(None, None)
    by_si.pop("", None)
    for before in found.values():
        middle = by_si.get(pin(before.group(2), "QN"))
        after = middle and by_si.get(pin(middle.group(2), "QN"))
        if after is None or re.search(r"parity_banks|err_parity", before.group(1) + middle.group(1) + after.group(1)):
            continue
        print(f"make_bad: {before.group(1).lstrip(chr(92))} and {middle.group(1).lstrip(chr(92))} trade places")
        return rewire(text, {
            middle: {"SI": pin(before.group(2), "SI")},
            before: {"SI": pin(middle.group(2), "QN")},
            after: {"SI": pin(before.group(2), "QN")},
        })
    sys.exit("make_bad: no three scan flops in a row on plain nets")


# Chain 0 reduced to its output buffer, fed straight from scan_in[0]
def empty(text):
    text = re.sub(r"\(\s*scan_in\[0\]\s*\)", "(1'b0)", text)
    driver = next((match for match in CELL.finditer(text) if pin(match.group(2), "Y") == "scan_out[0]"), None)
    if driver is None or pin(driver.group(2), "A") is None:
        sys.exit("make_bad: scan_out[0] is driven by no buffer")
    print(f"make_bad: {driver.group(1)} fed from scan_in[0], every other load of scan_in[0] tied low")
    return rewire(text, {driver: {"A": "scan_in[0]"}})


# A continuous assignment, which the reader refuses
def garbled(text):
    position = text.index("\nendmodule")
    print("make_bad: an assignment put ahead of endmodule")
    return text[:position] + "\n assign scan_out[0] = scan_in[0];" + text[position:]


fault, source, target = sys.argv[1:]
if fault == "missing":
    print("make_bad: no netlist written")
    sys.exit(0)
faults = {"new": new_flops, "order": order, "empty": empty, "garbled": garbled}
if fault not in faults:
    sys.exit(f"make_bad: no fault {fault}")
text = open(source).read()
open(target, "w").write(faults[fault](text))
