#!/usr/bin/env python3
"""Copy of a final netlist whose flop behind one output port takes an unknown D."""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
import netlist  # noqa: E402

port, top, source, target = sys.argv[1:]
module = netlist.read(source)[top]

# Back from the port through buffers and inverters to its flop
drivers = {}
for master, name, pins in module.instances:
    for pin in ("Y", "QN"):
        for bit in module.expand(pins.get(pin, "")):
            drivers[bit] = (master, name, pins)
net = port
for _ in range(20):
    master, name, pins = drivers[net]
    if master.startswith("SDFH"):
        break
    if not re.match(r"(BUFx|HB\dxp|INVx)", master):
        sys.exit(f"make_bad: {port} is driven by {name} ({master}), not by a flop")
    net = module.expand(pins["A"])[0]
else:
    sys.exit(f"make_bad: no flop behind {port}")

text = open(source).read()
head = re.search(r"\n\s*" + re.escape(master) + r"\s+" + re.escape(name) + r"\s*\(([^;]*)\);", text)
body, count = re.subn(r"\.D\([^)]*\)", ".D(1'bx)", head.group(1))
if count != 1:
    sys.exit(f"make_bad: {name} has no D pin")
open(target, "w").write(text[:head.start(1)] + body + text[head.end(1):])
print(f"make_bad: D of {name.strip()}, behind {port}, tied to x in {target}")
