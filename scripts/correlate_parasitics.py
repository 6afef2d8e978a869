#!/usr/bin/env python3
import argparse
import csv
import os
import sys

import numpy as np

LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE",
              "SPACING"}
NET_ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OTHER = {"USE", "NONDEFAULTRULE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
             "FREQUENCY", "PROPERTY", "XTALK"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
UNITS = {"C": {"FF": 1.0, "PF": 1e3, "NF": 1e6}, "R": {"OHM": 1.0, "KOHM": 1e3}}
LONG_RESISTOR = 200.0


class InputError(Exception):
    pass


def open_input(path, what):
    if not os.path.isfile(path):
        raise InputError(f"the {what} {path} does not exist")
    return open(path, errors="strict")


def plain_name(name):
    return name.replace("\\", "")


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise InputError(f"{where}: {token!r} is not a number")


# technology LEF

def lef_tokens(path):
    quoted = False
    with open_input(path, "technology LEF") as handle:
        for line_number, line in enumerate(handle, 1):
            # quoted property text spans lines and can hold keywords, so it is dropped whole
            kept = []
            for character in line:
                if character == '"':
                    quoted = not quoted
                    kept.append(" ")
                elif not quoted and character == "#":
                    break
                elif not quoted:
                    kept.append(character)
            for token in "".join(kept).split():
                yield token, line_number
    if quoted:
        raise InputError(f"{path}: a quoted string is not closed")


def read_lef(path):
    layers = []
    kinds = {}
    vias = {}
    tokens = list(lef_tokens(path))
    index = 0

    def statement(start):
        end = start
        while end < len(tokens) and tokens[end][0] != ";":
            end += 1
        if end == len(tokens):
            raise InputError(f"{path}:{tokens[start][1]}: statement has no ';'")
        return [token for token, _ in tokens[start:end]], end + 1

    while index < len(tokens):
        keyword, line_number = tokens[index]
        if keyword == "END" and index + 1 < len(tokens) and tokens[index + 1][0] == "LIBRARY":
            break
        if keyword not in LEF_BLOCKS:
            _, index = statement(index)
            continue

        name = tokens[index + 1][0] if keyword not in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else keyword
        index += 1 if name == keyword else 2
        if keyword == "VIA" and tokens[index][0].upper() == "DEFAULT":
            index += 1
        block_layer = None
        cut_rects = {}
        via_layers = []
        while True:
            if index >= len(tokens):
                raise InputError(f"{path}:{line_number}: {keyword} {name} has no END")
            token = tokens[index][0]
            if token == "END" and index + 1 < len(tokens) and tokens[index + 1][0] == name:
                index += 2
                break
            words, index = statement(index)
            if keyword == "LAYER" and words[0] == "TYPE":
                kinds[name] = words[1]
            elif keyword == "VIA" and words[0] == "LAYER":
                block_layer = words[1]
                via_layers.append(block_layer)
            elif keyword == "VIA" and words[0] in ("RECT", "POLYGON"):
                if block_layer is None:
                    raise InputError(f"{path}:{line_number}: via {name} has a shape before its layer")
                cut_rects[block_layer] = cut_rects.get(block_layer, 0) + 1
        if keyword == "LAYER":
            if name not in kinds:
                raise InputError(f"{path}:{line_number}: layer {name} has no TYPE")
            layers.append(name)
        elif keyword == "VIA":
            vias[name] = (via_layers, cut_rects, f"{path}:{line_number}")

    routing = [layer for layer in layers if kinds[layer] == "ROUTING"]
    cuts = [layer for layer in layers if kinds[layer] == "CUT"]
    via_table = {}
    for name, (via_layers, cut_rects, where) in vias.items():
        via_table[name] = via_entry(name, via_layers, cut_rects, kinds, where)
    if not routing or not cuts:
        raise InputError(f"{path}: no routing or no cut layers found")
    return routing, cuts, kinds, via_table


def via_entry(name, via_layers, cut_rects, kinds, where):
    unknown = [layer for layer in via_layers if layer not in kinds]
    if unknown:
        raise InputError(f"{where}: via {name} names unknown layers {unknown}")
    metals = [layer for layer in via_layers if kinds[layer] == "ROUTING"]
    cuts = [layer for layer in via_layers if kinds[layer] == "CUT"]
    if len(metals) != 2 or len(cuts) != 1:
        raise InputError(f"{where}: via {name} is not two metals and one cut: {via_layers}")
    count = cut_rects.get(cuts[0], 0)
    if count == 0:
        raise InputError(f"{where}: via {name} has no cut shape")
    return {"metals": metals, "cut": cuts[0], "cuts": count}


# routed DEF

def def_statements(path, sections):
    current = None
    words = []
    start = 0
    with open_input(path, "DEF") as handle:
        for line_number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            if current is None:
                if parts[0] == "UNITS" and parts[1:3] == ["DISTANCE", "MICRONS"]:
                    yield "UNITS", [parts[3]], line_number
                elif parts[0] in sections:
                    current = parts[0]
                continue
            if parts[0] == "END" and parts[1:2] == [current]:
                if words:
                    raise InputError(f"{path}:{start}: statement has no ';' before END {current}")
                current = None
                continue
            if not words:
                start = line_number
            for token in parts:
                if token == ";":
                    yield current, words, start
                    words = []
                else:
                    words.append(token)
    if current is not None:
        raise InputError(f"{path}: section {current} has no END")


def def_via(words, kinds, where):
    # generated vias give their cut array, fixed ones their shapes
    if words[0] != "-" or len(words) < 2:
        raise InputError(f"{where}: cannot read the via {' '.join(words[:4])}")
    name = words[1]
    options = {}
    via_layers = []
    cut_rects = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"{where}: via {name}: unexpected {words[index]!r}")
        keyword = words[index + 1]
        index += 2
        values = []
        while index < len(words) and words[index] != "+":
            values.append(words[index])
            index += 1
        options[keyword] = values
        if keyword in ("RECT", "POLYGON"):
            layer = values[0]
            if layer not in via_layers:
                via_layers.append(layer)
            cut_rects[layer] = cut_rects.get(layer, 0) + 1
    if "LAYERS" in options:
        via_layers = options["LAYERS"]
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        cut_rects = {via_layers[1]: rows * columns}
    return name, via_entry(name, via_layers, cut_rects, kinds, where)


def def_net(words, vias, routing, scale, where):
    if words[0] != "-" or len(words) < 2:
        raise InputError(f"{where}: cannot read the net {' '.join(words[:4])}")
    name = plain_name(words[1])
    lengths = {}
    counts = {}
    index = 2
    size = len(words)

    # connections
    while index < size and words[index] == "(":
        try:
            index = words.index(")", index) + 1
        except ValueError:
            raise InputError(f"{where}: net {name}: unclosed connection")

    while index < size:
        if words[index] != "+" or index + 1 == size:
            raise InputError(f"{where}: net {name}: unexpected {words[index]!r}")
        keyword = words[index + 1]
        index += 2
        if keyword in NET_OTHER:
            while index < size and words[index] != "+":
                index += 1
            continue
        if keyword not in NET_ROUTING:
            raise InputError(f"{where}: net {name}: cannot read + {keyword}")

        layer = None
        previous = None
        new_path = True
        while index < size and words[index] != "+":
            token = words[index]
            if new_path:
                layer = token
                if layer not in routing:
                    raise InputError(f"{where}: net {name}: {layer!r} is not a routing layer")
                index += 1
                if index < size and words[index] == "TAPER":
                    index += 1
                elif index < size and words[index] == "TAPERRULE":
                    index += 2
                if index < size and words[index] == "STYLE":
                    raise InputError(f"{where}: net {name}: STYLE wiring is not measured")
                previous = None
                new_path = False
                continue
            if token == "NEW":
                new_path = True
                index += 1
            elif token in ("(", "VIRTUAL"):
                virtual = token == "VIRTUAL"
                if virtual:
                    index += 1
                try:
                    close = words.index(")", index)
                except ValueError:
                    raise InputError(f"{where}: net {name}: unclosed point")
                values = words[index + 1:close]
                if words[index] != "(" or len(values) not in (2, 3):
                    raise InputError(f"{where}: net {name}: cannot read the point {words[index:close + 1]}")
                if "*" in values[:2] and previous is None:
                    raise InputError(f"{where}: net {name}: '*' in the first point of a path")
                x = previous[0] if values[0] == "*" else number(values[0], where)
                y = previous[1] if values[1] == "*" else number(values[1], where)
                if previous is not None and not virtual:
                    if x != previous[0] and y != previous[1]:
                        raise InputError(f"{where}: net {name}: diagonal wire on {layer}")
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / scale
                previous = (x, y)
                index = close + 1
            elif token == "RECT":
                # patches add metal but no length
                if words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"]:
                    raise InputError(f"{where}: net {name}: cannot read the patch {words[index:index + 7]}")
                index += 7
            elif token == "MASK":
                index += 2
            elif token in vias:
                via = vias[token]
                if layer == via["metals"][0]:
                    layer = via["metals"][1]
                elif layer == via["metals"][1]:
                    layer = via["metals"][0]
                else:
                    raise InputError(f"{where}: net {name}: via {token} does not touch {layer}")
                # parallel cuts divide the resistance, so a via counts as 1/cuts
                counts[via["cut"]] = counts.get(via["cut"], 0.0) + 1.0 / via["cuts"]
                index += 1
                if index < size and words[index] in ORIENTATIONS:
                    index += 1
            else:
                raise InputError(f"{where}: net {name}: cannot read {token!r} in the routing")
    return name, lengths, counts


def read_def(path, routing, kinds, lef_vias):
    vias = dict(lef_vias)
    nets = {}
    scale = None
    for section, words, line_number in def_statements(path, ("VIAS", "NETS")):
        where = f"{path}:{line_number}"
        if section == "UNITS":
            scale = number(words[0], where)
        elif section == "VIAS":
            name, entry = def_via(words, kinds, where)
            vias[name] = entry
        else:
            if scale is None:
                raise InputError(f"{where}: NETS before UNITS DISTANCE MICRONS")
            name, lengths, counts = def_net(words, vias, routing, scale, where)
            if name in nets:
                raise InputError(f"{where}: net {name} is defined twice (names compared without escapes)")
            nets[name] = (lengths, counts)
    if not nets:
        raise InputError(f"{path}: no NETS section")
    return nets


# SPEF

def read_spef(path):
    names = {}
    nets = {}
    units = {"C": None, "R": None}
    section = "header"
    net = None
    with open_input(path, "SPEF") as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            where = f"{path}:{line_number}"
            head = words[0]

            if head.startswith("*") and not head[1:2].isdigit():
                if head in ("*C_UNIT", "*R_UNIT"):
                    kind = head[1]
                    unit = words[2].upper() if len(words) == 3 else None
                    if unit not in UNITS[kind]:
                        raise InputError(f"{where}: cannot read {line.strip()!r}")
                    units[kind] = number(words[1], where) * UNITS[kind][unit]
                elif head == "*NAME_MAP":
                    section = "names"
                elif head == "*PORTS":
                    section = "ports"
                elif head == "*D_NET":
                    if net is not None or len(words) != 3:
                        raise InputError(f"{where}: cannot read {line.strip()!r}")
                    if units["C"] is None or units["R"] is None:
                        raise InputError(f"{where}: *D_NET before *C_UNIT and *R_UNIT")
                    name = plain_name(names.get(words[1], words[1]))
                    if name in nets:
                        raise InputError(f"{where}: net {name} appears twice")
                    # the header total is only checked as a number
                    number(words[2], where)
                    net = {"name": name, "ground": 0.0, "coupling": 0.0, "resistance": 0.0, "drivers": [],
                           "sinks": [], "node_caps": {}, "resistors": [], "couplings": []}
                    section = "conn"
                elif head in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise InputError(f"{where}: {head} outside a *D_NET")
                    section = head[1:].lower()
                elif head == "*END":
                    if net is None:
                        raise InputError(f"{where}: *END outside a *D_NET")
                    nets[net["name"]] = finish_net(net)
                    net = None
                    section = "between"
                elif head in ("*I", "*P") and section == "conn":
                    if len(words) < 3 or words[2] not in ("I", "O", "B"):
                        raise InputError(f"{where}: cannot read the connection {line.strip()!r}")
                    # an input port drives the net, an output port loads it
                    driving = (words[2] == "O") == (head == "*I")
                    net["drivers" if driving and words[2] != "B" else "sinks"].append(words[1])
                elif section == "header" and head in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM",
                                                      "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
                                                      "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"):
                    pass
                else:
                    raise InputError(f"{where}: cannot read {line.strip()!r}")
                continue

            if section == "names":
                if len(words) != 2 or not head.startswith("*"):
                    raise InputError(f"{where}: cannot read the name map entry {line.strip()!r}")
                names[head] = words[1]
            elif section == "ports":
                if len(words) < 2:
                    raise InputError(f"{where}: cannot read the port {line.strip()!r}")
            elif section == "cap" and len(words) == 3:
                value = number(words[2], where) * units["C"]
                net["ground"] += value
                net["node_caps"][words[1]] = net["node_caps"].get(words[1], 0.0) + value
            elif section == "cap" and len(words) == 4:
                value = number(words[3], where) * units["C"]
                net["coupling"] += value
                net["couplings"].append((words[1], words[2], value))
            elif section == "res" and len(words) == 4:
                value = number(words[3], where) * units["R"]
                net["resistance"] += value
                net["resistors"].append((words[1], words[2], value))
            else:
                raise InputError(f"{where}: cannot read {line.strip()!r}")
    if net is not None:
        raise InputError(f"{path}: net {net['name']} has no *END")
    if not nets:
        raise InputError(f"{path}: no *D_NET found")
    return nets


def finish_net(net):
    neighbours = {}
    for first, second, value in net["resistors"]:
        neighbours.setdefault(first, []).append((second, value))
        neighbours.setdefault(second, []).append((first, value))

    # either node of a coupling line can be this net's own
    coupling = {}
    for first, second, value in net["couplings"]:
        node = first if first in neighbours or first in net["node_caps"] else second
        coupling[node] = coupling.get(node, 0.0) + value

    record = {"ground": net["ground"], "coupling": net["coupling"], "resistance": net["resistance"],
              "capacitance": net["ground"] + net["coupling"], "elmore": None, "elmore_split": None, "largest": 0.0,
              "far_coupling": 0.0, "near_coupling": 0.0, "network": "no resistor"}
    if net["resistors"]:
        record["largest"] = max(value for _, _, value in net["resistors"])
    if len(net["drivers"]) != 1:
        record["network"] = f"{len(net['drivers'])} drivers"
        return record
    root = net["drivers"][0]
    if not neighbours:
        return record
    if root not in neighbours:
        record["network"] = "driver not in the network"
        return record

    # tree walk from the driver
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    if len(net["resistors"]) != len(order) - 1 or len(order) != len(neighbours):
        record["network"] = "not a tree"
        return record
    lost = [node for node in list(net["node_caps"]) + list(coupling) if node not in parent]
    if lost:
        record["network"] = f"capacitance on {len(lost)} nodes off the network"
        return record

    sinks = [sink for sink in net["sinks"] if sink in parent]
    if not sinks:
        record["network"] = "no sink in the network"
        return record

    # coupling grounded, then split over both ends of long resistors
    caps = {node: net["node_caps"].get(node, 0.0) + coupling.get(node, 0.0) for node in order}
    split = dict(caps)
    for node in order[1:]:
        above, value = parent[node]
        if value > LONG_RESISTOR:
            record["far_coupling"] += coupling.get(node, 0.0)
            record["near_coupling"] += coupling.get(above, 0.0)
            half = 0.5 * coupling.get(node, 0.0)
            split[node] -= half
            split[above] += half
    record.update(network="tree", elmore=elmore(order, parent, caps, sinks),
                  elmore_split=elmore(order, parent, split, sinks))
    return record


def elmore(order, parent, caps, sinks):
    downstream = dict(caps)
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {order[0]: 0.0}
    for node in order[1:]:
        above, value = parent[node]
        delay[node] = delay[above] + value * downstream[node]
    return max(delay[sink] for sink in sinks)


# fitting

def nonnegative_fit(matrix, target, iterations=200):
    # Lawson and Hanson on scaled columns
    norms = np.linalg.norm(matrix, axis=0)
    norms[norms == 0] = 1.0
    scaled = matrix / norms
    columns = scaled.shape[1]
    passive = np.zeros(columns, dtype=bool)
    solution = np.zeros(columns)
    gradient = scaled.T @ (target - scaled @ solution)
    tolerance = 1e-10 * max(1.0, np.abs(gradient).max())
    for _ in range(iterations):
        candidates = np.where(~passive & (gradient > tolerance))[0]
        if candidates.size == 0:
            break
        passive[candidates[np.argmax(gradient[candidates])]] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(scaled[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = np.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-12
            solution[~passive] = 0.0
        gradient = scaled.T @ (target - scaled @ solution)
    else:
        raise InputError("the nonnegative fit did not converge")
    return solution / norms


def explained(matrix, before, after, coefficients_before, coefficients_after):
    difference = after - before
    shares = (coefficients_after - coefficients_before) * matrix.sum(axis=0) / difference.sum()
    delta = np.linalg.lstsq(matrix, difference, rcond=None)[0]
    residual = difference - matrix @ delta
    spread = ((difference - difference.mean()) ** 2).sum()
    determination = 1.0 - (residual ** 2).sum() / spread if spread > 0 else float("nan")
    return shares, determination


def fit_quality(matrix, target, coefficients):
    residual = target - matrix @ coefficients
    return 1.0 - (residual ** 2).sum() / ((target - target.mean()) ** 2).sum()


# report

def spread_row(label, ratios):
    if ratios.size == 0:
        return f"  {label:<26} no nets"
    worst = ratios[np.argmax(np.abs(ratios - 1.0))]
    return (f"  {label:<26} median {np.median(ratios):6.3f}  p5 {np.percentile(ratios, 5):6.3f}  "
            f"p95 {np.percentile(ratios, 95):6.3f}  min {ratios.min():6.3f}  max {ratios.max():6.3f}  "
            f"worst {worst:6.3f}")


def coefficient_table(terms, per, first, second, shares):
    print(f"  {'term':<5} {'unit':<9} {'flow':>10} {'sign-off':>10} {'ratio':>8} {'share of difference':>20}")
    for index, term in enumerate(terms):
        ratio = f"{second[index] / first[index]:8.3f}" if first[index] > 0 else f"{'-':>8}"
        print(f"  {term:<5} {per[index]:<9} {first[index]:10.5f} {second[index]:10.5f} {ratio} "
              f"{100.0 * shares[index]:19.1f}%")
    print(f"  {'rest':<5} {'':<9} {'':>10} {'':>10} {'':>8} {100.0 * (1.0 - shares.sum()):19.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Correlate two SPEF extractions of one routed DEF, layer by layer.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--out", help="CSV of per-net figures")
    parser.add_argument("--dominant", type=float, default=0.8, help="share of a net's length on one layer")
    parser.add_argument("--dominant-layers", default="M7,M4")
    parser.add_argument("--long", type=float, default=50.0, help="length in um of a long net")
    arguments = parser.parse_args()

    for path, what in ((arguments.def_path, "DEF"), (arguments.lef, "technology LEF"),
                       (arguments.flow_spef, "flow SPEF"), (arguments.signoff_spef, "sign-off SPEF")):
        if not os.path.isfile(path):
            raise InputError(f"the {what} {path} does not exist")

    routing, cuts, kinds, lef_vias = read_lef(arguments.lef)
    layout = read_def(arguments.def_path, routing, kinds, lef_vias)
    flow = read_spef(arguments.flow_spef)
    signoff = read_spef(arguments.signoff_spef)

    for extraction, path in ((flow, arguments.flow_spef), (signoff, arguments.signoff_spef)):
        missing = sorted(name for name in extraction if name not in layout)
        if missing:
            raise InputError(f"{path}: {len(missing)} nets are not in the DEF, first {missing[:5]}")

    # nets in both extractions
    common = sorted(set(flow) & set(signoff))
    print(f"DEF nets {len(layout)}, flow nets {len(flow)}, sign-off nets {len(signoff)}, in both {len(common)}")
    for label, names in (("flow only", sorted(set(flow) - set(signoff))),
                         ("sign-off only", sorted(set(signoff) - set(flow)))):
        if names:
            wired = sum(1 for name in names if layout[name][0])
            print(f"  {label}: {len(names)} nets, {wired} of them with wires, left out, first {names[:3]}")
    for label, extraction in (("flow", flow), ("sign-off", signoff)):
        kinds_seen = {}
        for name in common:
            kind = extraction[name]["network"]
            kinds_seen[kind] = kinds_seen.get(kind, 0) + 1
        print(f"  {label} networks: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds_seen.items())))

    used_layers = [layer for layer in routing if any(layer in layout[name][0] for name in common)]
    used_cuts = [cut for cut in cuts if any(cut in layout[name][1] for name in common)]
    terms = used_layers + used_cuts
    matrix = np.array([[layout[name][0].get(layer, 0.0) for layer in used_layers]
                       + [layout[name][1].get(cut, 0.0) for cut in used_cuts] for name in common])
    if len(common) < 10 * len(terms):
        raise InputError(f"{len(common)} nets are too few to fit {len(terms)} terms")
    wire_columns = len(used_layers)
    lengths = matrix[:, :wire_columns]
    total_length = lengths.sum(axis=1)

    print(f"wire {lengths.sum():.1f} um, vias {matrix[:, wire_columns:].sum():.0f}")
    for term, column in zip(terms, matrix.sum(axis=0)):
        print(f"  {term:<4} {column:12.1f} {'um' if term in used_layers else 'vias'}")

    figures = {}
    for quantity in ("resistance", "capacitance", "ground", "coupling", "largest", "far_coupling", "near_coupling"):
        for label, extraction in (("flow", flow), ("signoff", signoff)):
            figures[quantity, label] = np.array([extraction[name][quantity] for name in common])
    timed = [flow[name]["elmore"] is not None and signoff[name]["elmore"] is not None for name in common]
    for label, extraction in (("flow", flow), ("signoff", signoff)):
        for quantity in ("elmore", "elmore_split"):
            figures[quantity, label] = np.array([extraction[name][quantity] if both else np.nan
                                                 for name, both in zip(common, timed)])
    print()
    for label, title in (("flow", "flow"), ("signoff", "sign-off")):
        print(f"{title:<9} R {figures['resistance', label].sum():12.1f} ohm, "
              f"ground C {figures['ground', label].sum():10.1f} fF, "
              f"coupling C {figures['coupling', label].sum():10.1f} fF, "
              f"total C {figures['capacitance', label].sum():10.1f} fF")

    # resistance on wires and cuts, capacitance on wires
    coefficients = {}
    corrected = {}
    for quantity, unit, columns in (("resistance", "ohm", len(terms)), ("capacitance", "fF", wire_columns)):
        part = matrix[:, :columns]
        before = figures[quantity, "flow"]
        after = figures[quantity, "signoff"]
        first = nonnegative_fit(part, before)
        second = nonnegative_fit(part, after)
        coefficients[quantity] = (first, second)
        corrected[quantity] = before + part @ (second - first)
        shares, determination = explained(part, before, after, first, second)
        print()
        print(f"{quantity}: sign-off / flow {after.sum() / before.sum():.4f} over all nets")
        print(f"  fit R^2: flow {fit_quality(part, before, first):.4f}, "
              f"sign-off {fit_quality(part, after, second):.4f}, per-net difference {determination:.4f}")
        per = [f"{unit}/um" if index < wire_columns else f"{unit}/via" for index in range(columns)]
        coefficient_table(terms[:columns], per, first, second, shares)

    # residual on one-layer nets
    flow_rc = figures["resistance", "flow"] * figures["capacitance", "flow"]
    signoff_rc = figures["resistance", "signoff"] * figures["capacitance", "signoff"]
    # a one-layer net scales nearly uniformly, so its corrected delay is scaled too
    scale = (corrected["resistance"] / figures["resistance", "flow"]) * (corrected["capacitance"]
                                                                         / figures["capacitance", "flow"])
    ratios = {
        "R": figures["resistance", "signoff"] / figures["resistance", "flow"],
        "C": figures["capacitance", "signoff"] / figures["capacitance", "flow"],
        "R*C": signoff_rc / flow_rc,
        "R corrected": figures["resistance", "signoff"] / corrected["resistance"],
        "C corrected": figures["capacitance", "signoff"] / corrected["capacitance"],
        "R*C corrected": signoff_rc / (corrected["resistance"] * corrected["capacitance"]),
        "far-end Elmore": figures["elmore", "signoff"] / figures["elmore", "flow"],
        "far-end Elmore corrected": figures["elmore", "signoff"] / (figures["elmore", "flow"] * scale),
        "far-end Elmore, cc split": figures["elmore_split", "signoff"] / figures["elmore_split", "flow"],
    }
    usable = (figures["resistance", "flow"] > 0) & (figures["capacitance", "flow"] > 0)
    usable &= ~np.isnan(figures["elmore", "flow"])

    for layer in arguments.dominant_layers.split(","):
        if layer not in used_layers:
            raise InputError(f"layer {layer} carries no wire in the nets compared")
        share = lengths[:, used_layers.index(layer)] / np.where(total_length > 0, total_length, 1.0)
        dominant = usable & (share > arguments.dominant)
        for label, chosen in ((f"{layer} over {100 * arguments.dominant:.0f}% of the length", dominant),
                              (f"{layer} over {100 * arguments.dominant:.0f}%, at least {arguments.long:g} um",
                               dominant & (total_length >= arguments.long))):
            count = int(chosen.sum())
            print()
            if not count:
                print(f"{label}: no nets")
                continue
            print(f"{label}: {count} nets, length median {np.median(total_length[chosen]):.1f} um, "
                  f"max {total_length[chosen].max():.1f} um")
            for name, values in ratios.items():
                print(spread_row(name, values[chosen]))
            for side, title in (("flow", "flow"), ("signoff", "sign-off")):
                far = figures["far_coupling", side][chosen].sum()
                near = figures["near_coupling", side][chosen].sum()
                placed = f"{100.0 * far / (far + near):.1f}% at the far node" if far + near > 0 else "none"
                print(f"  {title:<9} largest resistor median {np.median(figures['largest', side][chosen]):8.1f} ohm, "
                      f"coupling on resistors over {LONG_RESISTOR:g} ohm {far + near:8.1f} fF, {placed}")

    if arguments.out:
        with open(arguments.out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net"] + [f"length_{layer}_um" for layer in used_layers]
                            + [f"vias_{cut}" for cut in used_cuts]
                            + ["flow_r_ohm", "signoff_r_ohm", "corrected_r_ohm", "flow_c_ff", "signoff_c_ff",
                               "corrected_c_ff", "flow_elmore_fs", "signoff_elmore_fs"])
            for index, name in enumerate(common):
                writer.writerow([name] + [f"{value:.4f}" for value in matrix[index]]
                                + [f"{figures['resistance', 'flow'][index]:.4f}",
                                   f"{figures['resistance', 'signoff'][index]:.4f}",
                                   f"{corrected['resistance'][index]:.4f}",
                                   f"{figures['capacitance', 'flow'][index]:.6f}",
                                   f"{figures['capacitance', 'signoff'][index]:.6f}",
                                   f"{corrected['capacitance'][index]:.6f}",
                                   f"{figures['elmore', 'flow'][index]:.3f}",
                                   f"{figures['elmore', 'signoff'][index]:.3f}"])
        print(f"\nwrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"correlate_parasitics: error: {error}", file=sys.stderr)
        sys.exit(1)
