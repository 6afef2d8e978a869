#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_files import statements  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
SPARE = re.compile(r"^spare_(\d+)_(\w+?)(?:_(\d+))?$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")
OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
FLOP_PINS = {"D": "D", "CLK": "CLK", "QN": "QN"}


def plain(name):
    return name.replace("\\", "")


def kind_of(master):
    return CELL_SUFFIX.sub("", master).lower()


# instances of the delta netlist with their pin connections
def read_delta(path):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
    body = text[text.index(");") + 2:]
    cells = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        cells.append((master, plain(name), {pin: plain(net) for pin, net in CONNECTION.findall(pins)}))
    if not cells:
        raise ValueError(f"{path} has no cells")
    outputs = set()
    for high, low, name in OUTPUT.findall(text):
        if high:
            outputs |= {f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)}
        else:
            outputs.add(name)
    return cells, outputs


# delta port bit, base instance, its pin
def read_connections(path):
    connections = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) not in (3, 4) or (len(words) == 4 and words[3] != "inverted"):
                raise ValueError(f"{path}:{number}: expected port, instance, pin and a polarity word")
            connections.setdefault(words[0], []).append((words[1], words[2]))
    return connections


# placed instances, nets with their pins and their routing layers
def read_layout(path):
    places = {}
    masters = {}
    for words in statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        name = plain(words[1])
        masters[name] = words[2]
        if "PLACED" in words or "FIXED" in words:
            index = words.index("(")
            places[name] = (int(words[index + 1]), int(words[index + 2]))
    nets = {}
    layers = {}
    pin_nets = {}
    for words in statements(path, "NETS"):
        if words[0] != "-":
            continue
        name = plain(words[1])
        pins = []
        index = 2
        while index + 3 <= len(words) and words[index] == "(":
            pins.append((plain(words[index + 1]), words[index + 2]))
            index += 4
        nets[name] = pins
        for pin in pins:
            pin_nets[pin] = name
        used = set()
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                used.add(words[position + 1])
            else:
                via = re.match(r"^VIA(\d)\d$", word)
                if via:
                    used.add("V" + via.group(1))
        layers[name] = used
    return places, masters, nets, layers, pin_nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delta", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--tapped", required=True)

    parser.add_argument("--keep", nargs="+", required=True)
    parser.add_argument("--held", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_status")
    parser.add_argument("--max-distance", type=float, default=60.0)
    arguments = parser.parse_args()

    cells, outputs = read_delta(arguments.delta)
    connections = read_connections(arguments.connections)
    places, masters, nets, layers, pin_nets = read_layout(arguments.layout)

    # free spares by kind, and each group's tie net
    free = {}
    tie_nets = {}
    for name, master in masters.items():
        found = SPARE.match(name)
        if not found:
            continue
        group, role = int(found.group(1)), found.group(2)
        if role == "tie":
            tie_nets[group] = pin_nets[(name, "L")]
        elif name in places:
            kind = "flop" if role == "flop" else kind_of(master)
            free.setdefault(kind, []).append(name)
    if not free:
        raise ValueError(f"{arguments.layout} has no spare cells")

    # anchors: the base pins that each delta port bit meets
    anchors = {}
    for port, pins in connections.items():
        for instance, pin in pins:
            if instance not in places:
                raise ValueError(f"{instance} of {port} is not placed in {arguments.layout}")
            if (instance, pin) not in pin_nets:
                raise ValueError(f"{instance}/{pin} of {port} is on no net")
            anchors.setdefault(port, []).append(places[instance])

    # Each cell goes to the nearest free spare of its kind, measured from the
    # centre of what it connects, taking first the cell with the most
    # connections already placed.
    positions = {port: (sum(x for x, _ in spots) // len(spots), sum(y for _, y in spots) // len(spots))
                 for port, spots in anchors.items()}
    by_net = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            by_net.setdefault(net, []).append(name)
    taken = {}
    waiting = [cell for cell in cells]
    while waiting:
        best = None
        for cell in waiting:
            master, name, pins = cell
            spots = []
            for pin, net in pins.items():
                if pin == "CLK":
                    continue
                if net in positions:
                    spots.append(positions[net])
                for other in by_net.get(net, []):
                    if other != name and other in taken:
                        spots.append(places[taken[other]])
            if best is None or len(spots) > len(best[1]):
                best = (cell, spots)
        cell, spots = best
        master, name, pins = cell
        if not spots:
            raise ValueError(f"{name} connects to nothing placed")
        centre = (sum(x for x, _ in spots) // len(spots), sum(y for _, y in spots) // len(spots))
        kind = "flop" if master.startswith("DFF") else kind_of(master)
        if not free.get(kind):
            raise ValueError(f"no free spare of kind {kind} for {name}")
        spare = min(free[kind], key=lambda candidate: (distance(places[candidate], centre), candidate))
        if distance(places[spare], centre) > arguments.max_distance * 1000:
            raise ValueError(f"the nearest free {kind} for {name} is {distance(places[spare], centre) / 1000:.1f} um from its pins")
        free[kind].remove(spare)
        taken[name] = spare
        waiting.remove(cell)

    # nets of the change
    # A delta port takes the base net on its pin, and an output port drives
    # that pin instead. A flop's QN is already its chain's net, which the
    # change loads. Every other delta net is new.
    def output_net(port):
        return f"{arguments.prefix}_{port.replace('[', '_').replace(']', '')}"

    missing = sorted(outputs - set(connections))
    if missing:
        raise ValueError(f"delta outputs {', '.join(missing)} meet no base pin")
    inputs = set(connections) - outputs
    base_net = {}
    for port in inputs:
        instance, pin = connections[port][0]
        base_net[port] = pin_nets[(instance, pin)]
    for master, name, pins in cells:
        if master.startswith("DFF"):
            base_net[pins["QN"]] = pin_nets[(taken[name], "QN")]
    changed = set()
    losing = set()
    lines = []
    lines.append("set block [ord::get_db_block]")
    lines.append("proc net_of {block name} {")
    lines.append("    set net [$block findNet $name]")
    lines.append("    if {$net eq \"NULL\"} {")
    lines.append("        error \"net $name is missing\"")
    lines.append("    }")
    lines.append("    return $net")
    lines.append("}")
    lines.append("proc free_net {net} {")
    lines.append("    $net setDoNotTouch 0")
    lines.append("    return $net")
    lines.append("}")
    lines.append("proc pin_of {block instance pin} {")
    lines.append("    set inst [$block findInst $instance]")
    lines.append("    if {$inst eq \"NULL\"} {")
    lines.append("        error \"instance $instance is missing\"")
    lines.append("    }")
    lines.append("    $inst setDoNotTouch 0")
    lines.append("    set iterm [$inst findITerm $pin]")
    lines.append("    if {[$iterm getNet] ne \"NULL\"} {")
    lines.append("        [$iterm getNet] setDoNotTouch 0")
    lines.append("    }")
    lines.append("    return $iterm")
    lines.append("}")
    for port in sorted(outputs):
        for instance, pin in connections[port]:
            changed.add(pin_nets[(instance, pin)])
            losing.add(pin_nets[(instance, pin)])
    new_nets = set()
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin == "CLK" or net in base_net or net in outputs:
                continue
            new_nets.add(net)
    for net in sorted(new_nets):
        lines.append(f"odb::dbNet_create $block {{{arguments.prefix}{net}}}")
    for port in sorted(outputs):
        lines.append(f"odb::dbNet_create $block {{{output_net(port)}}}")
    for master, name, pins in sorted(cells, key=lambda cell: cell[1]):
        spare = taken[name]
        group = int(SPARE.match(spare).group(1))
        changed.add(tie_nets[group])
        losing.add(tie_nets[group])
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            if pin == "QN" and master.startswith("DFF"):
                changed.add(base_net[net])
                continue
            if net in base_net:
                target = base_net[net]
            elif net in outputs:
                target = output_net(net)
            else:
                target = f"{arguments.prefix}{net}"
            changed.add(target)
            lines.append(f"set pin [pin_of $block {{{spare}}} {pin}]")
            lines.append("$pin disconnect")
            lines.append(f"$pin connect [free_net [net_of $block {{{target}}}]]")
    for port in sorted(outputs):
        for instance, pin in connections[port]:
            lines.append(f"set pin [pin_of $block {{{instance}}} {pin}]")
            lines.append("$pin disconnect")
            lines.append(f"$pin connect [free_net [net_of $block {{{output_net(port)}}}]]")
    for group in sorted({int(SPARE.match(spare).group(1)) for spare in taken.values()}):
        lines.append(f"[net_of $block {{{tie_nets[group]}}}] setDoNotTouch 1")
    lines.append(f"puts \"edits: {len(cells)} spares used, {len(changed)} nets changed\"")
    with open(arguments.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")

    # A base net that only gains pins keeps its wires, and its new branches
    # are routed to them.
    tapped = sorted(net for net in changed if net in nets and net not in losing)
    with open(arguments.nets, "w") as listing:
        for net in sorted(changed):
            listing.write(net + "\n")
    with open(arguments.tapped, "w") as listing:
        for net in tapped:
            listing.write(net + "\n")

    # held layers: a changed net of the base may not lie on one, since the
    # router takes up or joins its wires there
    touched = set()
    for net in changed:
        touched |= layers.get(net, set())
    clash = sorted(layer for layer in arguments.held if layer in touched)
    if clash:
        raise ValueError(f"changed nets are routed on held layers {', '.join(clash)} in the base")

    with open(arguments.report, "w") as report:
        report.write(f"cells {len(cells)}, nets changed {len(changed)}\n")
        for master, name, pins in sorted(cells, key=lambda cell: taken[cell[1]]):
            spots = [positions[net] for pin, net in pins.items() if net in positions and pin != "CLK"]
            far = max((distance(places[taken[name]], spot) for spot in spots), default=0) / 1000.0
            x, y = places[taken[name]]
            report.write(f"{name:28} {master:22} {taken[name]:24} {x / 1000:8.3f} {y / 1000:8.3f}  farthest port pin {far:6.1f} um\n")
        left = {kind: len(names) for kind, names in sorted(free.items())}
        report.write("left " + ", ".join(f"{kind} {count}" for kind, count in left.items()) + "\n")
        report.write("base layers of the changed nets: " + " ".join(sorted(touched)) + "\n")

    with open(arguments.frozen, "w") as frozen:
        frozen.write("# generated by eco/metal/map_spares.py from the plan of the ECO, before its route\n")
        frozen.write("[frozen]\n")
        frozen.write(f"start = \"{arguments.layout}\"\n")
        frozen.write("keep = [" + ", ".join(f"\"{item}\"" for item in arguments.keep) + "]\n")
        frozen.write("layers = [" + ", ".join(f"\"{layer}\"" for layer in arguments.held) + "]\n")
        frozen.write(f"reason = \"The change takes {len(cells)} spare cells of the base, rewires their pins and routes "
                     f"the {len(changed)} changed nets on the unheld layers alone.\"\n")


if __name__ == "__main__":
    main()
