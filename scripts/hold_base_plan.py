#!/usr/bin/env python3
"""Plan the release 1.5 change on release 1.4's routed top, from its netlist.

Finds by function the nets that the hold_base register needs (the
synchronized reset in both polarities, the tile-end marker, the
configuration write and payload bit 33) and the pins where the marker
enters the tile base registers' enable, picks the spare cells, the scan
chain link and the scan_en buffer, checks the edited netlist against the
patched RTL's next-state rules on random states, and writes the edits as
a Tcl file of lists for the layout stage.
"""
import argparse
import copy
import fnmatch
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cone import TRANSPARENT, Netlist, function, read_lef_pins, read_liberty_functions  # noqa: E402
from spare_plan import read_def  # noqa: E402

FANOUT_LIMIT = 20
RELAY_REACH = 60.0
RELAY_COST = 2.0
CONTROL_BITS = 12
TILE_BASE = "u_config.tile_base_q*"
TILE_LABEL = "u_config.tile_label*"
SATURATE = "u_config.cfg_saturate*"
BIT_33 = "u_crossbar.payload_q[2][1]$*"


def fail(text):
    sys.exit("hold_base plan: " + text)


class Cones:
    """Evaluates nets of a netlist from values on its register outputs."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.loads = {}
        for name, (master, connections) in netlist.cells.items():
            for pin, net in netlist.inputs(name).items():
                self.loads.setdefault(net, []).append((name, pin))

    def is_source(self, net):
        if net not in self.netlist.driver:
            return True
        return self.netlist.sequential(self.netlist.driver[net][0])

    def sources(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.is_source(current):
                found.add(current)
                continue
            stack.extend(self.netlist.inputs(self.netlist.driver[current][0]).values())
        return found

    def value(self, net, values, cache):
        if net in values:
            return values[net]
        if net in cache:
            return cache[net]
        if self.is_source(net):
            fail(f"net {net} has no value")
        name, pin = self.netlist.driver[net]
        master = self.netlist.cells[name][0]
        inputs = {input_pin: self.value(input_net, values, cache)
                  for input_pin, input_net in self.netlist.inputs(name).items()}
        result = eval(self.functions[master][pin], {}, inputs) & 1
        cache[net] = result
        return result

    def fanout_registers(self, name):
        registers = set()
        seen = set()
        stack = [name]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            master, connections = self.netlist.cells[current]
            for pin, net in connections.items():
                if self.netlist.directions[master].get(pin) != "output":
                    continue
                for load, _ in self.loads.get(net, []):
                    if self.netlist.sequential(load):
                        registers.add(load)
                    else:
                        stack.append(load)
        return registers


def registers_matching(netlist, pattern):
    literal = "".join({"[": "[[]", "]": "[]]"}.get(char, char) for char in pattern)
    found = sorted(name for name in netlist.cells if fnmatch.fnmatchcase(name, literal)
                   and netlist.sequential(name))
    if not found:
        fail(f"no register matches {pattern}")
    return found


def output_net(netlist, name):
    master, connections = netlist.cells[name]
    for pin in ("QN", "Q"):
        if pin in connections:
            return connections[pin], pin == "QN"
    fail(f"{name} has no output net")


def state_values(netlist, sources, density, generator):
    """Random register states, mostly cleared at a low density, as net values."""
    values = {}
    for source in sources:
        state = int(generator.random() < density)
        if source in netlist.driver and netlist.driver[source][1] == "QN":
            state ^= 1
        values[source] = state
    return values


def table(cones, net, sources):
    """Truth table of a net over a short list of source nets, as a tuple."""
    rows = []
    for code in range(1 << len(sources)):
        values = {source: (code >> bit) & 1 for bit, source in enumerate(sources)}
        rows.append(cones.value(net, values, {}))
    return tuple(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--leaves", required=True, help="the spare stage's leaf file")
    parser.add_argument("--group-order", nargs="+", required=True, help="groups to take spares from, first first")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_lef_pins(args.lef))
    functions = read_liberty_functions(args.liberty)
    cones = Cones(netlist, functions)
    units, _, components = read_def(args.def_file)
    place = {name: (x / units, y / units) for name, master, x, y, orient in components}

    # CONTROL SOURCES
    # The tile label takes the base on a written marker and clears on reset,
    # so its next state names both controls over the sources that its cone
    # shares with every other label bit.
    labels = registers_matching(netlist, TILE_LABEL)
    label_cone = cones.sources(netlist.cells[labels[0]][1]["D"])
    for label in labels[1:]:
        label_cone &= cones.sources(netlist.cells[label][1]["D"])
    controls = sorted(label_cone)
    if len(controls) > CONTROL_BITS:
        fail(f"the label cones share {len(controls)} sources")
    label = labels[0]
    label_d = netlist.cells[label][1]["D"]
    own = sorted(cones.sources(label_d) - set(controls))
    if len(own) != 2:
        fail(f"{label} has {len(own)} sources besides the controls")
    reset_rows = []
    marker_rows = []
    for code in range(1 << len(controls)):
        values = {source: (code >> bit) & 1 for bit, source in enumerate(controls)}
        outputs = []
        for own_code in range(4):
            values[own[0]] = own_code & 1
            values[own[1]] = own_code >> 1
            outputs.append(cones.value(label_d, values, {}))
        label_net, label_inverted = output_net(netlist, label)
        # the label's own output, as a state bit
        hold_pattern = [((own_code >> own.index(label_net)) & 1) ^ label_inverted for own_code in range(4)]
        other = own[1 - own.index(label_net)]
        other_inverted = output_net(netlist, netlist.driver[other][0])[1]
        take_pattern = [((own_code >> own.index(other)) & 1) ^ other_inverted for own_code in range(4)]
        reset_rows.append(int(outputs == [0, 0, 0, 0]))
        marker_rows.append(int(outputs == take_pattern and outputs != [0, 0, 0, 0]))
        if not (outputs == [0, 0, 0, 0] or outputs == take_pattern or outputs == hold_pattern):
            fail(f"{label} next state is neither reset, take nor hold at controls {values}")
    reset = tuple(reset_rows)
    marker = tuple(marker_rows)
    reset_n = tuple(1 - row for row in reset)
    enable = tuple(r | m for r, m in zip(reset, marker))
    print(f"controls: {len(controls)} sources, reset in {sum(reset)} of {len(reset)} states, marker in {sum(marker)}")

    # NETS BY FUNCTION
    # Every net whose cone lies within the control sources, with its table.
    # The marker's value counts only outside reset, where the label reads it.
    tables = {}
    for net in set(netlist.driver):
        if cones.is_source(net):
            continue
        if cones.sources(net) <= set(controls):
            tables[net] = table(cones, net, controls)
    running = [code for code, row in enumerate(reset) if not row]

    def nets_like(target, care=None):
        codes = range(len(target)) if care is None else care
        return sorted(net for net, rows in tables.items() if all(rows[code] == target[code] for code in codes))

    for target, care, title in ((reset, None, "reset"), (reset_n, None, "reset_n"), (marker, running, "marker"),
                                (enable, None, "reset or marker")):
        print(f"nets of {title}: {len(nets_like(target, care))}")

    # MARKER INTO THE TILE BASE
    # Pins fed by the reset-or-marker net whose cells reach the tile base
    # registers and nothing else. Those pins take the gated term instead.
    # A buffer between two such nets passes the term on and is no entry.
    tile_base = set(registers_matching(netlist, TILE_BASE))
    enable_nets = set(nets_like(enable))
    enable_n_nets = set(nets_like(tuple(1 - row for row in enable)))
    marker_nets = set(nets_like(marker, running)) | set(nets_like(tuple(1 - row for row in marker), running))
    passing = enable_nets | enable_n_nets | marker_nets
    entries = []
    for net in sorted(passing):
        for name, pin in cones.loads.get(net, []):
            if netlist.sequential(name):
                continue
            outputs = [output for output_pin, output in netlist.cells[name][1].items()
                       if netlist.directions[netlist.cells[name][0]].get(output_pin) == "output"]
            if all(output in passing for output in outputs):
                continue
            reached = cones.fanout_registers(name)
            if not reached & tile_base:
                continue
            if net not in enable_nets | enable_n_nets:
                fail(f"the marker alone enters the tile base at {name}/{pin} on {net}")
            if not reached <= tile_base:
                fail(f"{name}/{pin} on {net} reaches the tile base and {len(reached - tile_base)} other registers")
            entries.append((name, pin, net, net in enable_n_nets))
    if not entries:
        fail("no pin where the marker enters the tile base registers")
    for inverted in (False, True):
        entry_nets = sorted(set(net for _, _, net, polarity in entries if polarity == inverted))
        print(f"marker entry{' (complement)' if inverted else ''}: "
              f"{sum(1 for entry in entries if entry[3] == inverted)} pins on {entry_nets}")

    # CONFIGURATION WRITE
    # The saturation bit takes payload bit 32 on a configuration write and
    # sets on reset. Random states, with the front end often empty, give the
    # write's value for each; nets that follow it in every state are the
    # write or its complement.
    saturate = registers_matching(netlist, SATURATE)[0]
    saturate_d = netlist.cells[saturate][1]["D"]
    saturate_net, saturate_inverted = output_net(netlist, saturate)
    saturate_sources = sorted(cones.sources(saturate_d))
    generator = random.Random(args.seed)
    states = []
    for trial in range(3000):
        density = generator.choice([0.0, 0.02, 0.1, 0.5])
        values = state_values(netlist, saturate_sources, density, generator)
        code = generator.choice(running)
        for bit, source in enumerate(controls):
            values[source] = (code >> bit) & 1
        outputs = []
        for saturate_value in (0, 1):
            values[saturate_net] = saturate_value ^ saturate_inverted
            outputs.append(cones.value(saturate_d, values, {}))
        values.pop(saturate_net)
        written = outputs[0] == outputs[1]
        states.append((values, int(written)))
    writes = sum(written for _, written in states)
    if writes < 20 or writes > len(states) - 20:
        fail(f"the random states give {writes} writes in {len(states)}")
    write_nets = {}
    saturate_cone = set()
    stack = [saturate_d]
    while stack:
        net = stack.pop()
        if net in saturate_cone or cones.is_source(net):
            continue
        saturate_cone.add(net)
        stack.extend(netlist.inputs(netlist.driver[net][0]).values())
    # the register's own mux follows the write only where the payload bit
    # happens to agree with it
    saturate_cone = {net for net in saturate_cone if saturate_net not in cones.sources(net)}
    rows = {net: [] for net in saturate_cone}
    for values, _ in states:
        cache = {}
        for net in saturate_cone:
            rows[net].append(cones.value(net, {**values, saturate_net: 0}, cache))
    for net in saturate_cone:
        if rows[net] == [written for _, written in states]:
            write_nets[net] = 0
        elif rows[net] == [1 - written for _, written in states]:
            write_nets[net] = 1
    print(f"configuration write: {len(write_nets)} nets in the saturation cone, {writes} writes in {len(states)} states")
    if not write_nets:
        fail("no net of the configuration write")

    # SPARES
    # The groups in the given order; a flop only from an ungated leaf.
    ungated = set()
    with open(args.leaves) as leaves:
        for line in leaves:
            words = line.split()
            if words and not line.startswith("#") and words[5] == "-":
                ungated.add(words[0])
    spares = {}
    for name, master, x, y, orient in components:
        if name.startswith("spare_"):
            spares[name] = master
    needed = [("buffer", "BUFx"), ("inverter", "INVx"), ("mux", "AO22x"), ("data", "NOR2x"),
              ("gate", "NAND2x"), ("enable", "NAND2x"), ("enable_n", "INVx"), ("flop", "SDFHx1")]
    taken = {}
    for role, kind in needed:
        for group in args.group_order:
            candidates = sorted(name for name, master in spares.items()
                                if name.startswith(f"spare_{group}_") and master.startswith(kind)
                                and name not in taken.values()
                                and (kind != "SDFHx1" or name in ungated))
            if candidates:
                taken[role] = candidates[0]
                break
        else:
            fail(f"no spare {kind} left in groups {args.group_order}")
    flop = taken["flop"]
    centre = place[taken["mux"]]

    # A tap's new wire starts at the point of its net nearest the spare.
    def stub(net, point=None):
        x, y = point or centre
        pins = [name for name, _ in cones.loads.get(net, [])] + [netlist.driver[net][0]]
        return min(abs(place[name][0] - x) + abs(place[name][1] - y) for name in pins if name in place)

    # A new wire slows its tap by about its length over the driver's
    # strength, so a tap is the net with the least of that.
    def strength(net):
        match = re.search(r"x(\d+)(p\d+)?", netlist.cells[netlist.driver[net][0]][0].split("_ASAP7")[0])
        if not match:
            return 1.0
        return float(match.group(1)) if not match.group(2) else 0.5 + float(match.group(1))

    def cost(net, point=None):
        return stub(net, point) / strength(net)

    def nearest_net(nets, room=1):
        usable = [net for net in nets if len(cones.loads.get(net, [])) + room <= FANOUT_LIMIT]
        if not usable:
            fail(f"every candidate net is at the fanout limit: {sorted(nets)[:4]}")
        return min(usable, key=lambda net: (cost(net), stub(net), net))

    # TAPS
    # A tap's new wire slows its net's other loads, which the bound of 1 ps
    # on every other endpoint counts. Each tap is therefore the net of the
    # right value, buffers and inverters of it included, that costs least
    # from the spare that takes it, or from a free spare buffer (a relay)
    # where that costs less; the relay then drives the long wire. The write
    # always goes through a spare buffer, so that its own tree, which ends
    # at every tile base bit, takes one small load.
    def group_names(names):
        return {name.split("_")[1] for name in names}

    def tree_of(seeds):
        """Every net joined to the seeds by buffers and inverters, with its
        polarity against the first seed's."""
        polarity = {}
        stack = [(net, value) for net, value in seeds]
        while stack:
            net, value = stack.pop()
            if net in polarity:
                continue
            polarity[net] = value
            if net in netlist.driver and not cones.is_source(net):
                name = netlist.driver[net][0]
                kind = function(netlist.cells[name][0])
                if kind in TRANSPARENT or kind == "INV":
                    stack.append((netlist.inputs(name)["A"], value ^ (kind == "INV")))
            for name, pin in cones.loads.get(net, []):
                kind = function(netlist.cells[name][0])
                if kind in TRANSPARENT or kind == "INV":
                    stack.append((netlist.cells[name][1]["Y"], value ^ (kind == "INV")))
        return polarity

    # Relays are spare inverters, one from a group, so that every group but
    # the configuration group keeps at least one cell of each kind; each
    # relay inverts, and the tap's polarity follows the relays' count.
    relays = []
    for name, master in sorted(spares.items()):
        group = name.split("_")[1]
        if master.startswith("INVx") and group not in group_names(taken.values()) \
                and group not in group_names(relays):
            relays.append(name)
    used_relays = set()
    polarities = {}

    def hop_chain(first, consumer):
        chain = [first]
        while True:
            (rx, ry), (cx, cy) = place[chain[-1]], place[consumer]
            if abs(rx - cx) + abs(ry - cy) <= RELAY_REACH:
                return chain
            hops = [other for other in relays if other not in used_relays and other not in chain
                    and abs(place[other][0] - rx) + abs(place[other][1] - ry) <= RELAY_REACH]
            if not hops:
                return None
            chain.append(min(hops, key=lambda other: (abs(place[other][0] - cx) + abs(place[other][1] - cy), other)))

    def tap(role, candidates, want, consumer):
        """(net, relays) for the role: candidates maps net to polarity, and
        the consumer must see polarity want."""
        chains = {relay: hop_chain(relay, consumer) for relay in relays if relay not in used_relays}
        best = None
        for net, polarity in sorted(candidates.items()):
            if net not in netlist.driver or len(cones.loads.get(net, [])) + 1 > FANOUT_LIMIT:
                continue
            if polarity == want and stub(net, place[consumer]) <= RELAY_REACH:
                option = (cost(net, place[consumer]), net, [])
                best = option if best is None or option < best else best
            for relay, chain in chains.items():
                if chain is None or polarity ^ (len(chain) % 2) != want or stub(net, place[relay]) > RELAY_REACH:
                    continue
                option = (cost(net, place[relay]) + RELAY_COST * len(chain), net, chain)
                best = option if best is None or option < best else best
        if best is None:
            fail(f"no tap for the {role}")
        _, net, chain = best
        polarities[role] = candidates[net]
        used_relays.update(chain)
        return net, chain

    def tile_base_bits(net):
        reached = set()
        for name, _ in cones.loads.get(net, []):
            reached |= cones.fanout_registers(name) if not netlist.sequential(name) else {name}
        return len(reached & tile_base)

    write_tree = tree_of([(net, inverted) for net, inverted in sorted(write_nets.items())])
    write_tap = min((net for net in write_tree if net in netlist.driver
                     and len(cones.loads.get(net, [])) + 1 <= FANOUT_LIMIT),
                    key=lambda net: (tile_base_bits(net), cost(net, place[taken["buffer"]]), net))
    write_relays = []
    write_tap_inverted = write_tree[write_tap]
    reset_nets = {net: 1 for net in nets_like(reset)}
    reset_n_nets = {net: 1 for net in nets_like(reset_n)}
    reset_tap, reset_relay = tap("reset", {**{net: 0 for net in reset_n_nets}, **reset_nets}, 1, taken["data"])
    reset_n_tap, reset_n_relay = tap("reset_n", {**{net: 0 for net in reset_nets}, **reset_n_nets}, 1,
                                     taken["enable"])
    marker_true = set(nets_like(marker, running)) - enable_nets - enable_n_nets
    marker_false = set(nets_like(tuple(1 - row for row in marker), running)) - enable_nets - enable_n_nets
    marker_tap, marker_relay = tap("marker", {**{net: 0 for net in marker_false}, **{net: 1 for net in marker_true}},
                                   1, taken["gate"])
    bit_33 = registers_matching(netlist, BIT_33)
    if len(bit_33) != 1:
        fail(f"{BIT_33} matches {len(bit_33)} registers")
    bit_33_net, bit_33_inverted = output_net(netlist, bit_33[0])
    if not bit_33_inverted:
        fail("payload bit 33 is held true; the mux takes its complement")
    bit_33_tap, bit_33_relay = tap("bit 33", tree_of([(bit_33_net, 1)]), 1, taken["mux"])
    for role, chain in (("write", write_relays), ("reset", reset_relay), ("reset_n", reset_n_relay),
                        ("marker", marker_relay), ("bit_33", bit_33_relay)):
        for hop, relay in enumerate(chain):
            taken[f"{role}_relay{hop}"] = relay
    group_of = {role: name.split("_")[1] for role, name in taken.items()}

    # The net that the consumer takes, and the relays' edits.
    def relayed(net, chain, name):
        edits = []
        for hop, relay in enumerate(chain):
            output = name if hop == len(chain) - 1 else f"{name}_{hop}"
            edits += [(relay, "A", net), (relay, "Y", output)]
            net = output
        return net, edits

    # SCAN LINK
    # The chain link A -> B whose detour through the new flop is shortest:
    # B's scan input moves from A's output net to the flop's, and the flop
    # takes A's output net. The scan_en net nearest the flop with room.
    links = []
    enables = set()
    for name, (master, connections) in netlist.cells.items():
        if not master.startswith("SDFH") or name.startswith("spare_"):
            continue
        enables.add(connections["SE"])
        source = connections.get("SI")
        if source in netlist.driver:
            driver, pin = netlist.driver[source]
            if netlist.cells[driver][0].startswith("SDFH") and pin == "QN":
                links.append((driver, name, source))
    if not links:
        fail("no scan link between two flops")

    def detour(link):
        a, b, _ = link
        (ax, ay), (bx, by), (fx, fy) = place[a], place[b], place[flop]
        return abs(ax - fx) + abs(ay - fy) + abs(fx - bx) + abs(fy - by) - abs(ax - bx) - abs(ay - by)

    link = min(links, key=lambda link: (detour(link), link[1]))
    previous, following, link_net = link
    enable_net = None
    for net in sorted(enables, key=lambda net: (abs(place[netlist.driver[net][0]][0] - place[flop][0])
                                                + abs(place[netlist.driver[net][0]][1] - place[flop][1])
                                                if net in netlist.driver else 1e9, net)):
        if net in netlist.driver and len(cones.loads[net]) + 1 <= FANOUT_LIMIT:
            enable_net = net
            break
    if enable_net is None:
        fail("no scan_en net with room")

    # EDITS
    # New nets are named hold_base_*. The register stores hold_base and its
    # QN gives the complement:
    #   D = ~(reset | mux_n), mux_n = write & ~bit33 | ~write & ~hold_base
    #   gated = ~(reset_n & ~(marker & ~hold_base)) = reset | marker & ~hold_base
    # Pins that took the complement of reset-or-marker take the gated term's.
    write, write_n = ("hold_base_write_n", "hold_base_write") if write_tap_inverted else \
        ("hold_base_write", "hold_base_write_n")
    write_input, write_edits = relayed(write_tap, write_relays, "hold_base_write_tap")
    reset_net, reset_edits = relayed(reset_tap, reset_relay, "hold_base_reset")
    reset_n_net, reset_n_edits = relayed(reset_n_tap, reset_n_relay, "hold_base_reset_n")
    marker_net, marker_edits = relayed(marker_tap, marker_relay, "hold_base_marker")
    bit_33_input, bit_33_edits = relayed(bit_33_tap, bit_33_relay, "hold_base_bit_33_n")
    edits = write_edits + reset_edits + reset_n_edits + marker_edits + bit_33_edits + [
        (taken["buffer"], "A", write_input),
        (taken["buffer"], "Y", write),
        (taken["inverter"], "A", write),
        (taken["inverter"], "Y", write_n),
        (taken["mux"], "A1", "hold_base_write"),
        (taken["mux"], "A2", bit_33_input),
        (taken["mux"], "B1", "hold_base_write_n"),
        (taken["mux"], "B2", "hold_base_n"),
        (taken["mux"], "Y", "hold_base_load_n"),
        (taken["data"], "A", reset_net),
        (taken["data"], "B", "hold_base_load_n"),
        (taken["data"], "Y", "hold_base_next"),
        (flop, "D", "hold_base_next"),
        (flop, "QN", "hold_base_n"),
        (flop, "SI", link_net),
        (flop, "SE", enable_net),
        (following, "SI", "hold_base_n"),
        (taken["gate"], "A", marker_net),
        (taken["gate"], "B", "hold_base_n"),
        (taken["gate"], "Y", "hold_base_step_n"),
        (taken["enable"], "A", reset_n_net),
        (taken["enable"], "B", "hold_base_step_n"),
        (taken["enable"], "Y", "hold_base_enable"),
        (taken["enable_n"], "A", "hold_base_enable"),
        (taken["enable_n"], "Y", "hold_base_enable_n"),
    ] + [(name, pin, "hold_base_enable_n" if inverted else "hold_base_enable") for name, pin, _, inverted in entries]

    # CHECK
    # The edited netlist against the patched RTL's next state, on random
    # states: the tile base holds on a marker while hold_base is 1 and
    # steps as before while it is 0, and the register loads bit 33 on a
    # write, clears on reset and holds otherwise.
    edited = {name: (master, dict(connections)) for name, (master, connections) in netlist.cells.items()}
    for name, pin, net in edits:
        if pin not in edited[name][1] and netlist.directions[edited[name][0]].get(pin) is None:
            fail(f"{name} has no pin {pin}")
        edited[name][1][pin] = net
    changed = copy.copy(netlist)
    changed.cells = edited
    changed.driver = {}
    for name, (master, connections) in edited.items():
        for pin, net in connections.items():
            if netlist.directions[master].get(pin) == "output":
                changed.driver[net] = (name, pin)
    after = Cones(changed, functions)
    for net, pins in after.loads.items():
        if len(pins) > FANOUT_LIMIT and len(pins) > len(cones.loads.get(net, [])):
            fail(f"{net} would have {len(pins)} loads")
    checked = 0
    mismatches = []
    all_sources = set(controls) | {bit_33_net, "hold_base_n"} | set(saturate_sources)
    for name in tile_base:
        all_sources |= cones.sources(netlist.cells[name][1]["D"])
    all_sources = sorted(all_sources)
    for trial in range(400):
        density = generator.choice([0.0, 0.02, 0.1, 0.5])
        values = state_values(netlist, all_sources, density, generator)
        for source in controls:
            values[source] = generator.getrandbits(1)
        code = sum(values[source] << bit for bit, source in enumerate(controls))
        hold = generator.getrandbits(1)
        values["hold_base_n"] = 1 - hold
        write_value = cones.value(write_tap, values, {}) ^ write_tap_inverted
        expected_hold = 0 if reset[code] else ((1 - values[bit_33_net]) if write_value else hold)
        next_hold = after.value("hold_base_next", values, {})
        if next_hold != expected_hold:
            mismatches.append(f"hold_base next {next_hold}, expected {expected_hold}")
        stepping = marker[code] and not write_value and not reset[code]
        for name in sorted(tile_base):
            old = cones.value(netlist.cells[name][1]["D"], values, {})
            new = after.value(edited[name][1]["D"], values, {})
            state_net, inverted = output_net(netlist, name)
            if hold and stepping:
                if new != values[state_net] ^ inverted:
                    mismatches.append(f"{name} changes on a marker with hold_base 1")
            elif new != old:
                mismatches.append(f"{name} differs from release 1.4 with hold_base {hold}, reset {reset[code]}, "
                                  f"marker {marker[code]}, write {write_value} on {write_tap}, controls {code}")
        checked += 1
    if mismatches:
        fail(f"the edited netlist breaks the rules in {len(mismatches)} cases, first: {mismatches[0]}")
    print(f"check: {checked} random states, tile base and hold_base follow the patched RTL")

    # OUTPUT
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/hold_base_plan.py; do not edit.\n")
        out.write("set hold_base_spares {\n")
        for role, name in taken.items():
            out.write(f"  {{{role} {name} {spares[name]} {group_of[role]}}}\n")
        out.write("}\n")
        out.write(f"set hold_base_link {{{previous} {following} {link_net}}}\n")
        out.write("set hold_base_edits {\n")
        for name, pin, net in edits:
            out.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
    for role, name in taken.items():
        print(f"spare {role}: {name} {spares[name]}")
    for role, net, chain, consumer in (("write", write_tap, [taken["buffer"]], taken["inverter"]),
                                       ("reset", reset_tap, reset_relay, taken["data"]),
                                       ("reset_n", reset_n_tap, reset_n_relay, taken["enable"]),
                                       ("marker", marker_tap, marker_relay, taken["gate"]),
                                       ("bit 33", bit_33_tap, bit_33_relay, taken["mux"])):
        first = chain[0] if chain else consumer
        print(f"tap of the {role}: {net}, driven by {netlist.cells[netlist.driver[net][0]][0]}, "
              f"{stub(net, place[first]):.1f} um from {first}" + (f", relays {' '.join(chain)}" if chain else ""))
    print(f"scan link: {previous} -> {flop} -> {following} on {link_net}, detour {detour(link):.1f} um, "
          f"scan_en {enable_net} ({len(cones.loads[enable_net])} loads)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
