#!/usr/bin/env python3
# ============================================================================
# cone.py : changed registers' fan-in cones, old and new
# ============================================================================
"""Compares the routed netlist with a netlist synthesized from changed RTL.

The changed registers are those whose names match a target pattern, and
those that only the new netlist has. Their fan-in cones in the new netlist,
back to registers and ports, are to be copied into the routed database. The
gates of their old cones that then drive nothing are to be removed. The
edits are written as Tcl lists for the layout stage, and the cells as a
plain list."""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    """Pin directions of every cell: {master: {pin: direction}}."""
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


def verilog_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, lef_pins):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.read(path)
        self.connect(lef_pins)

    def read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.add_ports(words[0], words[1])
            elif words[0] == "wire":
                continue
            else:
                self.add_cell(statement)

    @staticmethod
    def statements(body):
        """Splits on semicolons outside escaped names."""
        current = []
        escaped = False
        for char in body:
            if escaped and char.isspace():
                escaped = False
            elif char == "\\":
                escaped = True
            if char == ";" and not escaped:
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)

    def add_ports(self, direction, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text)
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            for name in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name.strip()}[{bit}]"] = direction
        else:
            for name in text.split(","):
                self.ports[verilog_name(name)] = direction

    def add_cell(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"cone: cannot read statement: {statement[:80]}")
        master, name, connections = match.group(1), verilog_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = verilog_name(net)
            if net:
                pins[pin] = net
        self.cells[name] = (master, pins)

    def connect(self, lef_pins):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.sinks[port].append(("port", port))
        for name, (master, pins) in self.cells.items():
            if master not in lef_pins:
                raise SystemExit(f"cone: no LEF cell {master} for {name}")
            for pin, net in pins.items():
                direction = lef_pins[master].get(pin)
                if direction is None:
                    raise SystemExit(f"cone: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        self.directions = lef_pins

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT"]

    def outputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items() if self.directions[master][pin] == "OUTPUT"]

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def data_pins(netlist, name):
    return [(pin, net) for pin, net in netlist.inputs(name) if pin not in ("CLK", "SE", "SI")]


def fan_in(netlist, registers, cuts=None):
    """Combinational cells behind the registers' data pins, and the leaves:
    {net: ("port", port) or (register, pin)}. A net in cuts ends the cone
    too, with the leaf that cuts gives for it."""
    cuts = cuts or {}
    cone = set()
    leaves = {}
    stack = [net for name in registers for _, net in data_pins(netlist, name)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in cuts:
            leaves[net] = cuts[net]
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"cone: net {net} has no driver")
        cell, pin = driver
        if cell == "port" or netlist.sequential(cell):
            leaves[net] = driver
            continue
        if cell not in cone:
            cone.add(cell)
            stack.extend(net for _, net in netlist.inputs(cell))
    return cone, leaves


def dead_cells(netlist, cone, targets):
    """Cells of the old cone that drive nothing once the targets' data pins
    take the new cone."""
    replaced = {(name, pin) for name in targets for pin, _ in data_pins(netlist, name)}
    dead = set(cone)
    changed = True
    while changed:
        changed = False
        for cell in list(dead):
            for _, net in netlist.outputs(cell):
                for sink in netlist.sinks.get(net, []):
                    if sink in replaced or sink[0] in dead:
                        continue
                    dead.discard(cell)
                    changed = True
                    break
                if cell not in dead:
                    break
    return dead


def routed_leaf(old, leaf, new_registers):
    """Net of the routed netlist that carries a leaf signal. An input port is
    taken behind its port buffer, so that the port's load stays as it was."""
    cell, pin = leaf[:2]
    if len(leaf) == 3:
        # The data input of an unchanged register, taken ahead of the
        # buffers that repair put in front of it
        net = old.cells[cell][1].get(pin)
        while True:
            driver = old.driver.get(net)
            if driver is None or driver[0] == "port" or not BUFFER.match(old.cells[driver[0]][0]):
                return net
            net = old.inputs(driver[0])[0][1]
    if cell == "port":
        net = pin
        while True:
            sinks = old.sinks.get(net, [])
            if len(sinks) != 1 or sinks[0][0] == "port":
                return net
            buffer = sinks[0][0]
            if not BUFFER.match(old.cells[buffer][0]):
                return net
            net = old.outputs(buffer)[0][1]
    if cell in new_registers:
        return None
    if cell not in old.cells:
        raise SystemExit(f"cone: leaf register {cell} is not in the routed netlist")
    net = old.cells[cell][1].get(pin)
    if net is None:
        raise SystemExit(f"cone: routed register {cell} has no net on {pin}")
    return net


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

def tcl_list(items):
    return " \\\n    ".join("{" + " ".join("{" + str(word) + "}" for word in item) + "}"
                          if isinstance(item, tuple) else "{" + item + "}" for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", action="append", required=True, help="register name pattern")
    parser.add_argument("--edits", required=True, help="Tcl lists for the layout stage")
    parser.add_argument("--cells", required=True, help="removed and added cells")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    old = Netlist(args.old, lef_pins)
    new = Netlist(args.new, lef_pins)

    patterns = [re.compile(pattern) for pattern in args.target]
    new_registers = sorted(name for name in new.cells if new.sequential(name) and name not in old.cells)
    changed = sorted(name for name in new.cells if new.sequential(name)
                     and any(pattern.search(name) for pattern in patterns))
    for name in changed:
        if name not in old.cells:
            raise SystemExit(f"cone: target {name} is not in the routed netlist")
    gone = sorted(name for name in old.cells if old.sequential(name) and name not in new.cells
                  and not BUFFER.match(old.cells[name][0]))
    gone = [name for name in gone if not name.startswith(("clkbuf", "clkload"))]
    if gone:
        raise SystemExit(f"cone: {len(gone)} routed registers are not in the new netlist, first {gone[0]}")
    targets = changed + new_registers

    # The data input of a register that keeps its function carries the same
    # signal in both netlists, so a new cone that reads it stops there and
    # shares the routed logic behind it.
    cuts = {}
    for name in new.cells:
        if new.sequential(name) and name in old.cells and name not in targets:
            for pin, net in data_pins(new, name):
                if new.driver.get(net, ("port",))[0] != "port":
                    cuts[net] = (name, pin, "data")

    new_cone, new_leaves = fan_in(new, targets, cuts)
    old_cone, _ = fan_in(old, changed)
    removed = dead_cells(old, old_cone, changed)

    # A new register must feed only the copied cones, or registers outside
    # the targets would need its signal too.
    for name in new_registers:
        for _, net in new.outputs(name):
            for sink in new.sinks.get(net, []):
                if sink[0] not in new_cone and sink[0] not in targets:
                    raise SystemExit(f"cone: new register {name} also feeds {sink[0]}")

    # New nets carry every cone net and new register output.
    net_names = {}

    def new_net(net):
        if net not in net_names:
            net_names[net] = "eco_net_" + re.sub(r"[^A-Za-z0-9]", "_", net).strip("_")
        return net_names[net]

    cell_names = {name: "eco_" + re.sub(r"[^A-Za-z0-9]", "_", name).strip("_") for name in new_cone}
    for name in cell_names.values():
        if name in old.cells:
            raise SystemExit(f"cone: cell name {name} is taken")

    connections = []
    for name in sorted(new_cone):
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            leaf = new_leaves.get(net)
            if leaf is not None:
                routed = routed_leaf(old, leaf, new_registers)
                connections.append((cell_names[name], pin, "new" if routed is None else "old",
                                    new_net(net) if routed is None else routed))
            else:
                connections.append((cell_names[name], pin, "new", new_net(net)))
    for name in targets:
        for pin, net in data_pins(new, name):
            leaf = new_leaves.get(net)
            if leaf is not None:
                routed = routed_leaf(old, leaf, new_registers)
                connections.append((name, pin, "new" if routed is None else "old",
                                    new_net(net) if routed is None else routed))
            else:
                connections.append((name, pin, "new", new_net(net)))
    for name in new_registers:
        for pin, net in new.outputs(name):
            connections.append((name, pin, "new", new_net(net)))

    # Each new register takes its clock, scan enable and place in a chain
    # from the routed register of the same clock that lies nearest, so every
    # routed register of that clock is listed as a peer.
    registers = []
    for name in new_registers:
        master, pins = new.cells[name]
        clock = pins.get("CLK")
        peers = sorted(sink[0] for sink in new.sinks.get(clock, [])
                       if sink[1] == "CLK" and sink[0] in old.cells and sink[0] not in targets)
        if not peers:
            raise SystemExit(f"cone: no routed register shares the clock of {name}")
        registers.append((name, master, " ".join("{" + peer + "}" for peer in peers)))

    with open(args.edits, "w") as edits:
        edits.write("# Generated by flow/ec_tile_eco/cone.py; do not edit.\n")
        edits.write(f"set eco_removed {{\n    {tcl_list(sorted(removed))}\n}}\n")
        edits.write(f"set eco_cells {{\n    {tcl_list([(cell_names[n], new.cells[n][0]) for n in sorted(new_cone)])}\n}}\n")
        edits.write(f"set eco_registers {{\n    {tcl_list(registers)}\n}}\n")
        edits.write(f"set eco_changed {{\n    {tcl_list(changed)}\n}}\n")
        edits.write(f"set eco_nets {{\n    {tcl_list(sorted(net_names.values()))}\n}}\n")
        edits.write(f"set eco_connections {{\n    {tcl_list(connections)}\n}}\n")

    with open(args.cells, "w") as cells:
        for name in sorted(removed):
            cells.write(f"removed {name}\n")
        for name in sorted(new_cone):
            cells.write(f"added {cell_names[name]}\n")
        for name in new_registers:
            cells.write(f"added {name}\n")

    print(f"cone: {len(changed)} changed and {len(new_registers)} new registers")
    print(f"cone: new cone {len(new_cone)} cells, {len(new_leaves)} leaves; "
          f"old cone {len(old_cone)} cells, {len(removed)} of them removed")


if __name__ == "__main__":
    sys.exit(main())
