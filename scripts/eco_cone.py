#!/usr/bin/env python3
"""Write the next-state cones of chosen registers from a synthesized netlist.

The cone of each register's D pin is followed back through combinational
cells to register outputs, macro outputs, ports and constants. The result is
a Tcl file of lists that the ECO stage applies to the routed database.
"""

import argparse
import fnmatch
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_liberty_functions(paths):
    """Output pin functions of the cells, as Python expressions of their input pins."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    start = text.index(");", text.index("module ")) + 2
    body = text[start:text.rindex("endmodule")]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins)}
        cells[clean(name)] = (master, connections)
    assigns = re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)
    return cells, [(clean(left), clean(right)) for left, right in assigns]


FUNCTION = re.compile(r"x[0-9]*(p[0-9]+)?f?_ASAP7_75t_(R|L|SL)$")
TRANSPARENT = ("BUF", "HB1", "HB2", "HB3", "HB4")


def function(master):
    return FUNCTION.sub("", master)


def tcl_word(text):
    return "{" + text + "}"


class Netlist:
    def __init__(self, path, directions):
        self.cells, assigns = read_netlist(path)
        if assigns:
            sys.exit(f"eco_cone: {path} has {len(assigns)} assign statements, which the cone does not follow")
        self.directions = directions
        self.driver = {}
        for name, (master, connections) in self.cells.items():
            if master not in directions:
                sys.exit(f"eco_cone: no LEF view of {master} ({name})")
            for pin, net in connections.items():
                if directions[master].get(pin) == "output":
                    self.driver[net] = (name, pin)

    def inputs(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, net in connections.items() if self.directions[master].get(pin) == "input"}

    def sequential(self, name):
        master = self.cells[name][0]
        return "CLK" in self.directions[master] or master.startswith(("ICG", "acc_slice", "fakeregfile"))

    def root(self, net):
        """The net ahead of any buffers that drive this one."""
        while net in self.driver:
            name, _ = self.driver[net]
            if function(self.cells[name][0]) not in TRANSPARENT:
                break
            net = self.inputs(name)["A"]
        return net

    def cone(self, roots):
        """Combinational cells behind the root nets, and the leaf nets where the walk stops."""
        cells = {}
        leaves = {}
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"1'b[01]", net):
                leaves[net] = ("constant", net[-1], "")
            elif net not in self.driver:
                leaves[net] = ("port", net, "")
            else:
                name, pin = self.driver[net]
                if self.sequential(name):
                    kind = "macro" if self.cells[name][0].startswith("acc_slice") else "register"
                    leaves[net] = (kind, name, pin)
                elif name not in cells:
                    cells[name] = pin
                    stack.extend(self.inputs(name).values())
        return cells, leaves


def leaf_value(key, leaf_values):
    """Random values of a leaf, in blocks whose share of ones ranges from 2% to 98%, so that
    wide ANDs and ORs, which are almost constant under even odds, still take both values."""
    if key not in leaf_values:
        value = 0
        for block in range(SIGNATURE_BITS // BLOCK_BITS):
            odds = random.choice(ODDS)
            bits = sum(1 << bit for bit in range(BLOCK_BITS) if random.random() < odds)
            value |= bits << (block * BLOCK_BITS)
        leaf_values[key] = value
    return leaf_values[key]


def signatures(netlist, cells, leaves, leaf_values, functions, mask):
    """Values and leaf supports of every net of a cone under the same random leaf values."""
    values = {}
    supports = {}
    for net, (kind, reference, pin) in leaves.items():
        if kind == "constant":
            values[net] = mask if reference == "1" else 0
            supports[net] = frozenset()
        else:
            values[net] = leaf_value(f"{reference}/{pin}", leaf_values)
            supports[net] = frozenset([f"{reference}/{pin}"])
    pending = dict(cells)
    order = []
    while pending:
        ready = [name for name in sorted(pending) if all(net in values for net in netlist.inputs(name).values())]
        if not ready:
            sys.exit("eco_cone: a cone has a combinational loop")
        for name in ready:
            pending.pop(name)
            order.append(name)
            master, connections = netlist.cells[name]
            pins = {pin: values[net] for pin, net in netlist.inputs(name).items()}
            support = frozenset().union(*(supports[net] for net in netlist.inputs(name).values()))
            for pin, net in connections.items():
                if netlist.directions[master].get(pin) != "output":
                    continue
                if master not in functions or pin not in functions[master]:
                    sys.exit(f"eco_cone: no function for {master}/{pin}")
                result = eval(functions[master][pin], {}, pins)
                if pins:
                    values[net] = result & mask
                else:
                    values[net] = mask if result else 0
                supports[net] = support
    return values, supports, order


SIGNATURE_BITS = 8192
BLOCK_BITS = 256
ODDS = (0.02, 0.1, 0.3, 0.5, 0.7, 0.9, 0.98)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--frozen", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="instance pattern of the changed registers")
    parser.add_argument("--neighbours", required=True, help="instance pattern of registers whose cones may share logic")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    random.seed(1)
    mask = (1 << SIGNATURE_BITS) - 1
    directions = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    new = Netlist(args.netlist, directions)
    old = Netlist(args.frozen, directions)

    registers = sorted(name for name in new.cells if fnmatch.fnmatchcase(name, args.registers))
    if not registers:
        sys.exit(f"eco_cone: no register matches {args.registers}")
    for name in registers:
        if name not in old.cells:
            sys.exit(f"eco_cone: {name} is not in the frozen netlist")
        if "D" not in new.cells[name][1] or "D" not in old.cells[name][1]:
            sys.exit(f"eco_cone: {name} has no D pin")
    neighbours = sorted(name for name in old.cells
                        if fnmatch.fnmatchcase(name, args.neighbours) and "D" in old.cells[name][1])

    # CONES
    new_cells, new_leaves = new.cone(new.cells[name][1]["D"] for name in registers)
    old_cells, _ = old.cone(old.cells[name][1]["D"] for name in registers)
    shared_cells, shared_leaves = old.cone(old.cells[name][1]["D"] for name in neighbours)

    # LEAVES IN THE DATABASE
    # A register or macro output is the net on the same pin of the same
    # instance. A port is its own net.
    mapped = {}
    for net, (kind, reference, pin) in new_leaves.items():
        if kind in ("register", "macro"):
            if reference not in old.cells or pin not in old.cells[reference][1]:
                sys.exit(f"eco_cone: leaf {reference}/{pin} is not in the frozen netlist")
            mapped[net] = ("db", old.cells[reference][1][pin])
        elif kind == "port":
            mapped[net] = ("db", net)
        else:
            sys.exit(f"eco_cone: constant leaf {net}, which the ECO does not place")

    # SHARED LOGIC
    # Nets are compared by the registers and ports they depend on and by
    # their values under the same random values there. A cone cell whose
    # output equals a net of the frozen cones of the neighbouring registers
    # is not copied, and takes that net, ahead of any buffers of the layout.
    # This is a simulation, not a proof: sign-off's equivalence check proves
    # the result.
    leaf_values = {}
    old_values, old_supports, old_order = signatures(old, shared_cells, shared_leaves, leaf_values, functions, mask)
    new_values, new_supports, new_order = signatures(new, new_cells, new_leaves, leaf_values, functions, mask)
    index = {}
    for net, (kind, reference, pin) in shared_leaves.items():
        if kind in ("register", "macro", "port"):
            index.setdefault((old_values[net], old_supports[net]), net)
    for name in old_order:
        master, connections = old.cells[name]
        for pin, net in connections.items():
            if directions[master].get(pin) == "output":
                index.setdefault((old_values[net], old_supports[net]), old.root(net))

    added = []
    for name in new_order:
        master, connections = new.cells[name]
        out_net = connections[new_cells[name]]
        key = (new_values[out_net], new_supports[out_net])
        if key in index:
            mapped[out_net] = ("db", index[key])
            continue
        inputs = new.inputs(name)
        if function(master) in TRANSPARENT:
            mapped[out_net] = mapped[inputs["A"]]
            continue
        mapped[out_net] = ("new", f"eco_net_{len(added)}")
        added.append(name)

    # Copies whose output only fed logic that matched are left out.
    needed = set()
    wanted = [mapped[new.cells[name][1]["D"]] for name in registers]
    makers = {mapped[new.cells[name][1][new_cells[name]]]: name for name in added}
    while wanted:
        net = wanted.pop()
        if net[0] != "new" or net not in makers or makers[net] in needed:
            continue
        name = makers[net]
        needed.add(name)
        wanted.extend(mapped[input_net] for input_net in new.inputs(name).values())
    added = [name for name in added if name in needed]
    for number, name in enumerate(added):
        mapped[new.cells[name][1][new_cells[name]]] = ("new", f"eco_net_{number}")

    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/eco_cone.py from {args.netlist} and {args.frozen}\n")
        out.write(f"# {len(registers)} registers; cone of {len(new_cells)} cells, of which {len(added)} are new; "
                  f"frozen cone of {len(old_cells)} cells\n")
        out.write("set eco_roots {\n")
        for name in registers:
            kind, net = mapped[new.cells[name][1]["D"]]
            out.write(f"  {{{tcl_word(name)} {kind} {tcl_word(net)}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for number, name in enumerate(added):
            master, connections = new.cells[name]
            pins = " ".join(f"{{{pin} {mapped[net][0]} {tcl_word(mapped[net][1])}}}" for pin, net in sorted(connections.items()))
            out.write(f"  {{eco_cell_{number} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_frozen_cone {\n")
        for name in sorted(old_cells):
            out.write(f"  {tcl_word(name)}\n")
        out.write("}\n")
    print(f"eco_cone: {len(registers)} registers; cone of {len(new_cells)} cells, {len(added)} of them new; "
          f"frozen cone of {len(old_cells)} cells")


if __name__ == "__main__":
    main()
