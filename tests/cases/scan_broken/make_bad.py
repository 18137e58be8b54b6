#!/usr/bin/env python3
"""Copy of a final netlist with one scan flop's SE or SI pin tied low."""

import re
import sys

pin, source, target, *rest = sys.argv[1:]
position = int(rest[0]) if rest else 100
text = open(source).read()

# The position-th scan flop in the file, counted from one
flops = list(re.finditer(r"\n\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(([^;]*)\);", text))
if len(flops) < position:
    sys.exit(f"make_bad: {source} has only {len(flops)} scan flops")
flop = flops[position - 1]
body, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"make_bad: {flop.group(1)} has no {pin} pin")

start, end = flop.span(2)
open(target, "w").write(text[:start] + body + text[end:])
print(f"make_bad: {pin} of {flop.group(1)} tied low in {target}")
