#!/usr/bin/env python3
"""Scan chains of the ECO'd top against those of its released start, element for element."""

import argparse
import hashlib
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402
import scan_shift  # noqa: E402


def display(name):
    return name.lstrip("\\")


def register(name):
    return re.sub(r"\$.*$", "", display(name))


def scan_flops(module):
    return [name for master, name, _ in module.instances if scan_shift.SCAN_FLOP.match(scan_shift.base(master))]


def read_top(path, top, blocks):
    module = netlist.read(path).get(top)
    if module is None:
        raise ValueError(f"{path} has no module {top}")
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise ValueError(f"{path}: {top} has no scan_in or scan_out port")
    return module, scan_shift.trace(module, blocks)


def read_blocks(paths):
    blocks = {}
    for path in paths:
        for name, module in netlist.read(path).items():
            result = scan_shift.trace(module, {})
            if result["errors"] or not result["chains"]:
                raise ValueError(f"the trace of {name} in {path} fails: {'; '.join(result['errors']) or 'no chain'}")
            blocks[name] = {chain["scan_in"]: chain for chain in result["chains"]}
    return blocks


def digest_item(path, digests):
    """The start netlist must be the file that the released start lists."""
    listed = {}
    for line in pathlib.Path(digests).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            value, name = line.split(maxsplit=1)
            listed[name.strip()] = value
    if path not in listed:
        return False, f"start: {digests} lists no {path}"
    actual = hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()
    if actual != listed[path]:
        return False, f"start: {path} is not the released start, sha256 {actual[:16]} against {listed[path][:16]}"
    return True, f"start: {path} is the released start, sha256 {actual[:16]}"


def anchor_of(name, rules, start_registers):
    """Register that a new flop must stand ahead of, or None with the reason."""
    for new_part, old_part in rules:
        if new_part in display(name):
            wanted = register(name).replace(new_part, old_part)
            if wanted in start_registers:
                return wanted, None
            return None, f"the start has no register {wanted}"
    return None, "no anchor rule names it"


def first_difference(eco, start):
    for position, (found, expected) in enumerate(zip(eco, start)):
        if found != expected:
            return f"element {position + 1} is {display(found)}, the start has {display(expected)}"
    if len(eco) > len(start):
        return f"element {len(start) + 1} is {display(eco[len(start)])}, past the start's end"
    return f"ends after {len(eco)} elements, the start goes on with {display(start[len(eco)])}"


def chain_errors(errors, index):
    return [error for error in errors if error.startswith(f"chain {index}:")]


def compare(args):
    items = []
    blocks = read_blocks(args.block)
    start_module, start = read_top(args.start, args.top, blocks)
    eco_module, eco = read_top(args.eco, args.top, blocks)
    if args.digests:
        items.append(digest_item(args.start, args.digests))

    start_flops = scan_flops(start_module)
    eco_flops = scan_flops(eco_module)
    new = sorted(set(eco_flops) - set(start_flops))
    new_set = set(new)
    start_registers = {register(name) for name in start_flops}
    chain_count = len(start_module.port_bits("scan_in"))
    start_chains = {chain["scan_in"]: chain for chain in start["chains"]}
    eco_chains = {chain["scan_in"]: chain for chain in eco["chains"]}
    print(f"start {args.start}: {len(start_flops)} scan flops, {len(start['chains'])} of {chain_count} chains traced")
    print(f"eco   {args.eco}: {len(eco_flops)} scan flops, {len(eco['chains'])} of "
          f"{len(eco_module.port_bits('scan_in'))} chains traced, {len(new)} new")

    # Start must trace cleanly
    if start["errors"] or not chain_count:
        items.append((False, f"start trace: {'; '.join(start['errors']) or 'no scan_in bit'}"))
    else:
        items.append((True, f"start trace: {chain_count} chains without error"))
    if len(eco_module.port_bits("scan_in")) != chain_count:
        items.append((False, f"chains: the ECO has {len(eco_module.port_bits('scan_in'))} scan_in bits, "
                             f"the start {chain_count}"))

    # Table of lengths and polarity
    print()
    print("chain  start    eco  new  polarity")
    polarity_name = {0: "true", 1: "inverting"}
    rows = []
    for index in range(chain_count):
        before = start_chains.get(index)
        after = eco_chains.get(index)
        added = sum(1 for name in after["order"] if name in new_set) if after else 0
        if before and after:
            change = "changed" if before["invert"] != after["invert"] else "kept"
            polarity = f"{polarity_name[before['invert']]} -> {polarity_name[after['invert']]} ({change})"
        else:
            polarity = "untraced"
        print(f"{index:5d} {before['length'] if before else '-':>6} {after['length'] if after else '-':>6} "
              f"{added:4d}  {polarity}")
        rows.append((index, before, after, added))
    print()

    # Chain order with the new flops taken out
    for index, before, after, added in rows:
        if before is None:
            items.append((False, f"chain {index}: the start's chain does not trace"))
            continue
        if after is None:
            reasons = chain_errors(eco["errors"], index) or ["no trace"]
            items.append((False, f"chain {index}: the ECO's chain does not trace ({'; '.join(reasons)})"))
            continue
        if not before["order"] or not after["order"]:
            items.append((False, f"chain {index}: empty chain"))
            continue
        kept = [name for name in after["order"] if name not in new_set]
        ending = f", ends at scan_out[{after['scan_out']}]" if after["scan_out"] != index else ""
        if kept != before["order"]:
            items.append((False, f"chain {index}: {first_difference(kept, before['order'])}{ending}"))
            continue
        if ending:
            items.append((False, f"chain {index}: in the start's order{ending}"))
            continue
        hops = " ".join(before["blocks"]) or "no bank"
        items.append((True, f"chain {index}: {before['flops']} flops and {hops} in the start's order, "
                            f"{added} new"))

    # Polarity follows from the flops added, as every scan flop shifts through QN.
    for index, before, after, added in rows:
        if before and after:
            expected = before["invert"] ^ (added & 1)
            ok = after["invert"] == expected
            items.append((ok, f"polarity {index}: {polarity_name[after['invert']]}, "
                              f"{polarity_name[expected]} expected from {added} new flops"))

    # Each new flop just ahead of its anchor
    if not new:
        items.append((False, "anchors: the ECO's netlist has no new scan flop"))
    position = {}
    for chain in eco["chains"]:
        for offset, name in enumerate(chain["order"]):
            position[name] = (chain["scan_in"], offset)
    for name in new:
        anchor, reason = anchor_of(name, args.anchors, start_registers)
        if anchor is None:
            items.append((False, f"anchor {register(name)}: {reason}"))
            continue
        if name not in position:
            items.append((False, f"anchor {register(name)}: on no traced chain, {anchor} expected next"))
            continue
        chain, offset = position[name]
        order = eco_chains[chain]["order"]
        following = order[offset + 1] if offset + 1 < len(order) else None
        if following is None:
            items.append((False, f"anchor {register(name)}: last on chain {chain}, {anchor} expected next"))
        elif register(following) != anchor:
            items.append((False, f"anchor {register(name)}: ahead of {register(following)} on chain {chain}, "
                                 f"{anchor} expected"))
        else:
            items.append((True, f"anchor {register(name)}: ahead of {anchor} on chain {chain}"))

    # Every scan flop on exactly one chain
    for label, result, flops in (("start", start, start_flops), ("eco", eco, eco_flops)):
        count = {}
        for chain in result["chains"]:
            for name in chain["order"]:
                count[name] = count.get(name, 0) + 1
        twice = sorted(display(name) for name, times in count.items() if times > 1)
        none = sorted(display(name) for name in flops if name not in count)
        if twice or none:
            examples = " ".join((twice + none)[:4])
            items.append((False, f"flops {label}: {len(twice)} on two chains, {len(none)} on none, such as {examples}"))
        else:
            items.append((True, f"flops {label}: {len(flops)} scan flops, each on one chain"))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="released start netlist")
    parser.add_argument("--eco", required=True, help="final netlist of the ECO")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a block whose chains the top uses")
    parser.add_argument("--anchor", nargs="+", default=[], metavar="PART",
                        help="pairs of name parts, the new register's then its anchor's")
    parser.add_argument("--digests", help="digests of the released start")
    args = parser.parse_args()
    if not args.anchor or len(args.anchor) % 2:
        parser.error("--anchor takes pairs of name parts")
    args.anchors = list(zip(args.anchor[0::2], args.anchor[1::2]))

    # A file that is missing or cannot be read fails the whole check.
    try:
        items = compare(args)
    except (OSError, ValueError, KeyError) as error:
        items = [(False, f"read: {error}")]
    for ok, text in items:
        print(f"{'PASS' if ok else 'FAIL'} {text}")
    failed = sum(1 for ok, _ in items if not ok)
    print(f"eco chain compare: {len(items) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
