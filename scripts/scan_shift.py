#!/usr/bin/env python3
import argparse
import json
import re
import sys

FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OTHER_STORAGE = re.compile(r"^(DFF|DHL|DLL|SDFL|ASYNC)")


class Module:
    def __init__(self, name, data):
        self.name = name
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.drivers = {}
        self.port_bits = {}
        for port, entry in self.ports.items():
            if entry["direction"] == "input":
                for index, bit in enumerate(entry["bits"]):
                    self.port_bits[bit] = (port, index)
        for cell_name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.drivers[bit] = (cell_name, pin, index)


class Chain:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.end = None
        self.path = []
        self.errors = []


def trace(design, module_name, index, memo):
    key = (module_name, index)
    if key in memo:
        return memo[key]
    module = design[module_name]
    chain = Chain()
    bits = module.ports.get("scan_out", {}).get("bits", [])
    if index >= len(bits):
        chain.errors.append(f"{module_name} has no scan_out[{index}]")
        memo[key] = chain
        return chain

    # walk from scan_out back along SI pins
    bit = bits[index]
    seen = set()
    while True:
        if not isinstance(bit, int):
            chain.end = f"constant {bit}"
            break
        if bit in seen:
            chain.end = "loop"
            break
        seen.add(bit)
        if bit in module.port_bits:
            port, port_index = module.port_bits[bit]
            chain.end = f"{port}[{port_index}]"
            break
        if bit not in module.drivers:
            chain.end = "undriven net"
            break
        cell_name, pin, pin_index = module.drivers[bit]
        cell = module.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        if FLOP.match(kind) and pin == "QN":
            chain.flops.append(cell_name)
            chain.inversions += 1
            bit = connections["SI"][0] if connections.get("SI") else "x"
        elif BUFFER.match(kind):
            bit = connections["A"][0]
        elif INVERTER.match(kind):
            chain.inversions += 1
            bit = connections["A"][0]
        elif kind in design and pin == "scan_out":
            inner = trace(design, kind, pin_index, memo)
            chain.flops.extend(f"{cell_name}/{flop}" for flop in inner.flops)
            chain.inversions += inner.inversions
            chain.path.append(f"{cell_name} chain {pin_index}")
            chain.errors.extend(f"{cell_name}: {error}" for error in inner.errors)
            if inner.end != f"scan_in[{pin_index}]":
                chain.errors.append(f"{cell_name} chain {pin_index} ends on {inner.end}")
            bit = connections["scan_in"][pin_index]
        else:
            chain.end = f"{kind} {cell_name}.{pin}"
            break

    chain.flops.reverse()
    chain.path.reverse()
    if chain.end != f"scan_in[{index}]":
        chain.errors.append(f"scan_out[{index}] is reached from {chain.end}, not from scan_in[{index}]")
    memo[key] = chain
    return chain


def count_registers(design, module_name, prefix, flops, others):
    for cell_name, cell in design[module_name].cells.items():
        kind = cell["type"]
        if FLOP.match(kind):
            flops.add(prefix + cell_name)
        elif OTHER_STORAGE.match(kind):
            others.append(f"{prefix}{cell_name} ({kind})")
        elif kind in design and "scan_out" in design[kind].ports:
            count_registers(design, kind, f"{prefix}{cell_name}/", flops, others)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, default=1000)
    parser.add_argument("--block", default="", help="module whose instances carry the lower chains")
    parser.add_argument("--block-chains", type=int, default=0)
    parser.add_argument("--lengths", required=True, help="hex file for the bench")
    parser.add_argument("--order", required=True, help="flops of every chain, scan_in first")
    args = parser.parse_args()

    with open(args.json) as handle:
        data = json.load(handle)["modules"]
    design = {name: Module(name, entry) for name, entry in data.items()
              if entry.get("cells") or "scan_out" in entry.get("ports", {})}
    if args.top not in design:
        print(f"FAIL scan trace: no module {args.top} in the netlist")
        return 1
    top = design[args.top]
    width = len(top.ports.get("scan_out", {}).get("bits", []))
    errors = []
    if width != args.chains or len(top.ports.get("scan_in", {}).get("bits", [])) != args.chains:
        errors.append(f"{args.top} has {width} scan_out pins, {args.chains} expected")

    memo = {}
    chains = [trace(design, args.top, index, memo) for index in range(args.chains)]

    # chip chain 6k+m runs through slice k chain m
    if args.block:
        instances = {}
        for cell_name, cell in top.cells.items():
            match = re.search(r"(\d+)$", cell_name)
            if cell["type"] == args.block and match:
                instances[int(match.group(1))] = cell_name
        for index, chain in enumerate(chains):
            expected = []
            if index < len(instances) * args.block_chains:
                slice_index, slice_chain = divmod(index, args.block_chains)
                expected = [f"{instances.get(slice_index)} chain {slice_chain}"]
            if chain.path != expected:
                chain.errors.append(f"runs through {chain.path or 'no block'}, expected {expected or 'no block'}")

    # coverage
    flops = set()
    others = []
    count_registers(design, args.top, "", flops, others)
    chained = []
    for chain in chains:
        chained.extend(chain.flops)
    duplicates = len(chained) - len(set(chained))
    unchained = flops - set(chained)
    if duplicates:
        errors.append(f"{duplicates} flops lie on more than one chain")
    if unchained:
        errors.append(f"{len(unchained)} scan flops lie on no chain, e.g. {sorted(unchained)[0]}")
    if others:
        errors.append(f"{len(others)} registers without scan, e.g. {others[0]}")

    print(f"{'chain':>5}  {'length':>6}  {'inversions':>10}  path")
    for index, chain in enumerate(chains):
        if len(chain.flops) > args.limit:
            chain.errors.append(f"{len(chain.flops)} flops, above the limit of {args.limit}")
        path = ", ".join(chain.path) if chain.path else "own flops"
        print(f"{index:>5}  {len(chain.flops):>6}  {chain.inversions:>10}  {path}")
        errors.extend(f"chain {index}: {error}" for error in chain.errors)
    lengths = [len(chain.flops) for chain in chains]
    print(f"{len(flops)} scan flops, {len(chained)} on chains, lengths {min(lengths)} to {max(lengths)}")

    with open(args.lengths, "w") as handle:
        for chain in chains:
            handle.write(f"{(chain.inversions & 1) << 16 | len(chain.flops):05x}\n")
    with open(args.order, "w") as handle:
        for index, chain in enumerate(chains):
            handle.write(f"chain {index} {len(chain.flops)}\n")
            handle.writelines(f"  {flop}\n" for flop in chain.flops)

    for error in errors:
        print(f"error: {error}")
    if errors:
        print(f"FAIL scan trace {args.top}: {len(errors)} errors")
        return 1
    print(f"PASS scan trace {args.top}: {args.chains} chains end on their own pins, longest {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
