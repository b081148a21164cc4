#!/usr/bin/env python3
# Scan chain tracer

import argparse
import os
import re
import sys
import time

# Keep bytecode caches out of the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_")
MAX_DEPTH = 64


class TraceError(Exception):
    pass


class Design:
    def __init__(self, modules, top, macros):
        self.modules = modules
        self.top = top
        self.kit = cell_models.pin_directions()
        self.loads = {}
        self.drivers = {}
        self.inputs = {}
        self.outputs = {}
        self.roots = {}
        for module in modules.values():
            self.index(module, macros)

    def index(self, module, macros):
        loads = {}
        for instance in module.instances:
            if instance.cell in self.modules:
                directions = self.modules[instance.cell].directions
            elif instance.cell in self.kit:
                directions = self.kit[instance.cell]
            elif instance.cell in macros:
                continue
            else:
                raise TraceError(f"{module.name}: line {instance.line}: no model for cell {instance.cell} "
                                 f"of {instance.name}")
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    raise TraceError(f"{module.name}: line {instance.line}: {instance.cell} has no pin {pin}")
                if directions[pin] != "input":
                    continue
                for position, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((instance, pin, position))
        for left, right in module.assigns:
            loads.setdefault(right, []).append((None, left, 0))
        self.loads[module.name] = loads

        drivers = {}
        for instance in module.instances:
            if instance.cell in self.modules:
                directions = self.modules[instance.cell].directions
            else:
                directions = self.kit.get(instance.cell, {})
            for pin, bits in instance.pins.items():
                if directions.get(pin) == "output":
                    for position, bit in enumerate(bits):
                        drivers[bit] = (instance, pin, position)
        for left, right in module.assigns:
            drivers[left] = (None, right, 0)
        self.drivers[module.name] = drivers
        self.inputs[module.name] = set(module.port_bits("input"))
        self.outputs[module.name] = {bit: position for position, bit in enumerate(module.port_bits("output"))}

    def module_of(self, context):
        return self.modules[context[-1].cell] if context else self.modules[self.top]

    def ends(self, context, net, parity=0, depth=0):
        # Collect the scan inputs and scan outputs that a net reaches through buffers,
        # inverters, assigns and hierarchy
        if depth > MAX_DEPTH:
            raise TraceError(f"more than {MAX_DEPTH} buffers, inverters or levels after {net}")
        module = self.module_of(context)
        found = []
        for instance, pin, position in self.loads[module.name].get(net, ()):
            if instance is None:
                found += self.ends(context, pin, parity, depth + 1)
            elif SCAN_FLOP.match(instance.cell):
                if pin == "SI":
                    found.append(("flop", context + (instance,), parity))
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                output = instance.pins.get("Y", [])
                if output:
                    flip = 1 if INVERTER.match(instance.cell) else 0
                    found += self.ends(context, output[0], parity ^ flip, depth + 1)
            elif instance.cell in self.modules:
                child = self.modules[instance.cell]
                child_net = child.bits(pin)[position]
                found += self.ends(context + (instance,), child_net, parity, depth + 1)
        if net in self.outputs[module.name]:
            if not context:
                if net.startswith("scan_out["):
                    found.append(("port", net, parity))
            else:
                parent, instance = context[:-1], context[-1]
                port, position = self.port_position(module, net)
                bits = instance.pins.get(port, [])
                if len(bits) == len(module.bits(port)):
                    found += self.ends(parent, bits[position], parity, depth + 1)
        return found

    def clock_root(self, context, net, depth=0):
        # Walk a clock net back through buffers, inverters, clock gates and hierarchy to its port
        key = (tuple(id(instance) for instance in context), net)
        if key in self.roots:
            return self.roots[key]
        if depth > MAX_DEPTH:
            raise TraceError(f"more than {MAX_DEPTH} cells or levels before clock net {net}")
        module = self.module_of(context)
        if net in self.inputs[module.name]:
            if not context:
                root = net
            else:
                port, position = self.port_position(module, net)
                bits = context[-1].pins.get(port, [])
                if len(bits) != len(module.bits(port)):
                    raise TraceError(f"clock pin {port} of {path_name(context)} is not connected")
                root = self.clock_root(context[:-1], bits[position], depth + 1)
        elif net not in self.drivers[module.name]:
            raise TraceError(f"clock net {net} of {module.name} has no driver")
        else:
            instance, pin, position = self.drivers[module.name][net]
            if instance is None:
                root = self.clock_root(context, pin, depth + 1)
            elif instance.cell in self.modules:
                child = self.modules[instance.cell]
                root = self.clock_root(context + (instance,), child.bits(pin)[position], depth + 1)
            elif CLOCK_GATE.match(instance.cell):
                root = self.clock_root(context, instance.pins["CLK"][0], depth + 1)
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                root = self.clock_root(context, instance.pins["A"][0], depth + 1)
            else:
                raise TraceError(f"clock net {net} of {module.name} is driven by {instance.cell} {instance.name}")
        self.roots[key] = root
        return root

    def port_position(self, module, net):
        for port in module.ports:
            bits = module.bits(port)
            if net in bits:
                return port, bits.index(net)
        raise TraceError(f"{net} is not a port of {module.name}")

    def cells(self, context=()):
        # Yield every leaf instance under a context with its full path
        module = self.module_of(context)
        for instance in module.instances:
            if instance.cell in self.modules:
                yield from self.cells(context + (instance,))
            else:
                yield context + (instance,)


def path_name(context):
    return "/".join(instance.name for instance in context)


def trace(design, width):
    chains = []
    seen = {}
    for index in range(width):
        net = f"scan_in[{index}]"
        context = ()
        length = 0
        inverted = 0
        first = last = None
        clocks = set()
        while True:
            ends = design.ends(context, net)
            if len(ends) != 1:
                where = f"scan_in[{index}]" if last is None else path_name(last)
                names = ", ".join(end[1] if end[0] == "port" else path_name(end[1]) for end in ends) or "nothing"
                raise TraceError(f"chain {index}: after {length} flops ({where}) the chain reaches "
                                 f"{len(ends)} scan loads: {names}")
            kind, target, parity = ends[0]
            inverted ^= parity
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise TraceError(f"chain {index}: ends at {target}")
                break
            key = path_name(target)
            if key in seen:
                raise TraceError(f"chain {index}: {key} is already on chain {seen[key]}")
            seen[key] = index
            clock_pin = target[-1].pins.get("CLK", [])
            if len(clock_pin) != 1:
                raise TraceError(f"chain {index}: {key} has no clock")
            clocks.add(design.clock_root(target[:-1], clock_pin[0]))
            length += 1
            inverted ^= 1
            first = first or target
            last = target
            flop = target[-1]
            output = flop.pins.get("QN", [])
            if len(output) != 1:
                raise TraceError(f"chain {index}: {key} has no QN net")
            context, net = target[:-1], output[0]
        if len(clocks) > 1:
            raise TraceError(f"chain {index} mixes the clocks {', '.join(sorted(clocks))}")
        clock = clocks.pop() if clocks else "-"
        chains.append((index, length, inverted, clock, first, last))
        print(f"trace_chains: chain {index}: {length} flops on {clock}, "
              f"{'inverting' if inverted else 'not inverting'}", flush=True)
    return chains, seen


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="cell without a model, never on a chain")
    parser.add_argument("--chains", type=int, help="the number of chains the level must have")
    parser.add_argument("--svh", required=True, help="chain table for the shift testbench")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = time.time()
    for path in args.netlist:
        if not os.path.isfile(path):
            print(f"trace_chains: FAIL, {path} is missing")
            return 1
    try:
        print(f"trace_chains: reading {' '.join(args.netlist)}", flush=True)
        modules = netlist.read_netlists(args.netlist)
        if args.top not in modules:
            raise TraceError(f"no module {args.top}")
        top = modules[args.top]
        design = Design(modules, args.top, set(args.macro))
        width = len(top.bits("scan_in"))
        if len(top.bits("scan_out")) != width:
            raise TraceError(f"scan_in has {width} bits and scan_out {len(top.bits('scan_out'))}")
        if args.chains is not None and width != args.chains:
            raise TraceError(f"{width} chains, {args.chains} expected")
        chains, seen = trace(design, width)

        scan_flops, plain_flops = [], []
        for context in design.cells():
            if SCAN_FLOP.match(context[-1].cell):
                scan_flops.append(path_name(context))
            elif PLAIN_FLOP.match(context[-1].cell):
                plain_flops.append(path_name(context))
        total = sum(chain[1] for chain in chains)
        off_chain = [name for name in scan_flops if name not in seen]
        print(f"trace_chains: {total} flops on {width} chains, {len(scan_flops)} scan flops in the netlist",
              flush=True)
        if off_chain:
            raise TraceError(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
        if total != len(scan_flops):
            raise TraceError(f"the chains hold {total} flops and the netlist {len(scan_flops)}")
        if plain_flops:
            raise TraceError(f"{len(plain_flops)} flip-flops without scan, such as {plain_flops[0]}")
    except (netlist.NetlistError, TraceError, KeyError) as error:
        print(f"trace_chains: FAIL, {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.svh)), exist_ok=True)
    sources = " ".join(args.netlist)
    with open(args.svh, "w") as handle:
        handle.write(f"// Generated by scripts/scan/trace_chains.py from {sources}\n")
        handle.write(f"localparam int CHAINS = {width};\n")
        handle.write(f"localparam int LONGEST = {max(chain[1] for chain in chains)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                     + ", ".join(str(chain[1]) for chain in chains) + "};\n")
        handle.write("localparam bit CHAIN_INVERTED [CHAINS] = '{"
                     + ", ".join(f"1'b{chain[2]}" for chain in chains) + "};\n")
    with open(args.report, "w") as handle:
        handle.write(f"# Generated by scripts/scan/trace_chains.py from {sources}\n")
        handle.write("chain\tflops\tinverted\tclock\tfirst\tlast\n")
        for index, length, inverted, clock, first, last in chains:
            handle.write(f"{index}\t{length}\t{inverted}\t{clock}\t{path_name(first) if first else '-'}\t"
                         f"{path_name(last) if last else '-'}\n")
        handle.write(f"total\t{total}\n")
    print(f"trace_chains: PASS, {width} chains, {total} scan flops, {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
