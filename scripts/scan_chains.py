#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths traced through netlists
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:]")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def expand(module, tokens):
    """Bits of a connection, most significant first."""
    bits = []
    for token in tokens:
        if token in "{},":
            continue
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            bits.extend(f"const_{digit}" for digit in token.split("'")[1][1:].replace("_", ""))
        elif token[0].isdigit():
            raise NetlistError(f"unsupported constant {token} in {module.name}")
        else:
            bits.extend(module.bits(net_name(token)))
    return bits


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        if statement.startswith("module "):
            name = statement.split()[1].split("(")[0]
            module = modules.setdefault(name, Module(name))
            continue
        if module is None:
            raise NetlistError(f"text outside a module: {statement[:60]}")
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in (net_name(item.strip()) for item in names.split(",")):
                if msb is not None:
                    module.ranges[name] = (int(msb), int(lsb))
                if kind != "wire":
                    module.directions[name] = kind
            continue
        if statement.startswith("assign "):
            raise NetlistError(f"assign statements are not traced: {statement[:60]}")

        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            raise NetlistError(f"unparsed line in {module.name}: {statement[:60]}")
        cell, name = tokens[0], net_name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise NetlistError(f"unparsed pin {pin} of {name}")
            depth = 1
            end = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = expand(module, tokens[position + 3:end - 1])
            position = end
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        if tokens[position:] != [")"]:
            raise NetlistError(f"unparsed connection of {name}: {' '.join(tokens[position:position + 5])}")
        module.instances.append((cell, name, pins))
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
    if re.match(r"(BUFx|HB\d|CKBUF)", base):
        return "buffer"
    if re.match(r"(INVx|CKINV)", base):
        return "inverter"
    if re.match(r"SDF[HL]x", base):
        return "scan flop"
    return "other"


class Tracer:
    def __init__(self, modules, summaries):
        self.modules = modules
        self.summaries = summaries

    def drivers(self, module):
        table = {}
        for cell, name, pins in module.instances:
            if cell in self.modules:
                outputs = {port for port, direction in self.modules[cell].directions.items() if direction == "output"}
                for port in outputs:
                    for index, bit in enumerate(reversed(pins.get(port, []))):
                        table[bit] = (cell, name, pins, f"{port}[{index}]" if port in self.modules[cell].ranges else port)
            else:
                for pin, bits in pins.items():
                    if pin in CELL_OUTPUTS:
                        for bit in bits:
                            table[bit] = (cell, name, pins, pin)
        return table

    def trace(self, module, scan_in, scan_out, chain):
        """Flops and inversions from scan_out[chain] back to scan_in[chain]."""
        drivers = self.drivers(module)
        net = f"{scan_out}[{chain}]"
        start = f"{scan_in}[{chain}]"
        flops = 0
        inversions = 0
        seen = set()
        while net != start:
            if net in seen:
                raise NetlistError(f"chain {chain} loops at {net}")
            seen.add(net)
            if net not in drivers:
                raise NetlistError(f"chain {chain} is open at net {net}")
            cell, name, pins, pin = drivers[net]
            if cell in self.modules:
                match = re.fullmatch(rf"{scan_out}\[(\d+)\]", pin)
                if not match or cell not in self.summaries:
                    raise NetlistError(f"chain {chain} leaves {name} at {pin}")
                inner = int(match.group(1))
                length, parity = self.summaries[cell][inner]
                flops += length
                inversions += parity
                bits = list(reversed(pins[scan_in]))
                net = bits[inner]
                continue
            kind = cell_kind(cell)
            if kind == "buffer":
                source = "A"
            elif kind == "inverter":
                inversions += 1
                source = "A"
            elif kind == "scan flop" and pin == "QN":
                flops += 1
                inversions += 1
                source = "SI"
            else:
                raise NetlistError(f"chain {chain} passes {name} ({cell}) at {pin}")
            if not pins.get(source):
                raise NetlistError(f"chain {chain} is open at {name}/{source}")
            net = pins[source][0]
        return flops, inversions % 2

    def scan_flops(self, module):
        count = 0
        for cell, _, _ in module.instances:
            if cell in self.modules:
                count += self.flop_total.get(cell, 0)
            elif cell_kind(cell) == "scan flop":
                count += 1
        return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlists, blocks first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME:CHAINS for each hardened block")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--plusargs", help="file for the testbench's chain lengths and inversions")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            modules.update(read_netlist(path))
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")

        summaries = {}
        tracer = Tracer(modules, summaries)
        tracer.flop_total = {}
        for item in arguments.block:
            name, count = item.split(":")
            if name not in modules:
                raise NetlistError(f"no module {name}")
            summaries[name] = [tracer.trace(modules[name], arguments.scan_in, arguments.scan_out, chain)
                               for chain in range(int(count))]
            tracer.flop_total[name] = tracer.scan_flops(modules[name])
            for chain, (length, parity) in enumerate(summaries[name]):
                print(f"{name} chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")

        top = modules[arguments.top]
        chains = [tracer.trace(top, arguments.scan_in, arguments.scan_out, chain)
                  for chain in range(arguments.chains)]
        for chain, (length, parity) in enumerate(chains):
            print(f"{arguments.top} chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")

        total = tracer.scan_flops(top)
        stitched = sum(length for length, _ in chains)
        print(f"{arguments.top} scan flops: {total}, on chains: {stitched}")
        if stitched != total:
            raise NetlistError(f"{total - stitched} scan flops are on no chain")
    except (NetlistError, OSError, KeyError, IndexError) as error:
        print(f"FAIL scan_chains: {error}")
        return 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as file:
            for chain, (length, parity) in enumerate(chains):
                file.write(f"+length{chain}={length}\n+inversion{chain}={parity}\n")
    print("PASS scan_chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
