#!/usr/bin/env python3
# Broken scan chain cases

import argparse
import os
import re
import sys

# Keep bytecode caches out of the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "scan"))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_")


def statement_span(lines, instance):
    first = instance.line - 1
    last = first
    while ";" not in lines[last]:
        last += 1
    return first, last


def connection(text, pin):
    match = re.search(r"\." + pin + r"\s*\(([^()]*)\)", text)
    if not match:
        raise SystemExit(f"break_chain: no .{pin}() in '{text.strip()[:80]}'")
    return match


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan link broken")
    parser.add_argument("case", choices=["skip", "hold"],
                        help="skip: a flop's SI takes the net before its predecessor; hold: a flop's SE is tied low")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print(f"break_chain: FAIL, {args.netlist} is missing")
        return 1
    modules = netlist.read_netlist(args.netlist)
    if len(modules) != 1:
        print(f"break_chain: FAIL, {args.netlist} holds {len(modules)} modules, one expected")
        return 1
    module = next(iter(modules.values()))
    with open(args.netlist) as handle:
        lines = handle.read().split("\n")

    flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]
    driver = {instance.pins["QN"][0]: instance for instance in flops if instance.pins.get("QN")}

    # Pick the flop to break
    if args.case == "skip":
        target = next(instance for instance in flops if instance.pins["SI"][0] in driver)
        before = driver[target.pins["SI"][0]]
        first, last = statement_span(lines, before)
        new_net = connection("\n".join(lines[first:last + 1]), "SI").group(1)
        pin, note = "SI", f"SI of {target.name} moved to {new_net.strip()}, the SI net of {before.name}"
    else:
        target = next(instance for instance in flops if not instance.pins["SE"][0].startswith("'"))
        new_net, pin, note = "1'b0", "SE", f"SE of {target.name} tied low"

    # Rewrite its connection
    first, last = statement_span(lines, target)
    text = "\n".join(lines[first:last + 1])
    match = connection(text, pin)
    text = text[:match.start(1)] + new_net + text[match.end(1):]
    lines[first:last + 1] = text.split("\n")

    # Write the copy
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"break_chain: {args.case}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
