#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from layout_files import read_macros  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")


def base_name(name):
    return REGISTER_SUFFIX.sub("", name.lstrip("\\"))


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


# instances with one net per pin bit, and the input ports
def read_netlist(path, macros):
    text = open(path).read()
    inputs = set()
    for direction, high, low, name in PORT.findall(text):
        if direction != "input":
            continue
        if high:
            inputs.update(f"{name}[{index}]" for index in range(int(low), int(high) + 1))
        else:
            inputs.add(name)
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in macros:
            raise SystemExit(f"{path}: no LEF for {master} of {name}")
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            nets = bits(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        cells[name.lstrip("\\")] = (master, pins)
    return cells, inputs


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_logic(master, macros):
    kind = macros[master][0]
    return kind.startswith("CORE") and not is_register(master) and not master.startswith("ICG")


def drivers_of(cells, macros):
    driver = {}
    for name, (master, pins) in cells.items():
        directions = macros[master][3]
        for pin, net in pins.items():
            if directions.get(pin) == "OUTPUT" and net and not net.startswith("1'b"):
                driver[net] = (name, pin)
    return driver


# the logic between a register's D pin and registers, macros and ports
def cone(register, cells, macros, driver, inputs):
    members = set()
    leaves = set()
    pending = [cells[register][1]["D"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            raise SystemExit(f"constant {net} in the cone of {register}")
        if net in driver:
            name, pin = driver[net]
            master = cells[name][0]
            if is_logic(master, macros):
                members.add(name)
                directions = macros[master][3]
                pending.extend(n for p, n in cells[name][1].items() if directions.get(p) == "INPUT")
            else:
                leaves.add(("pin", name, pin))
        elif net in inputs:
            leaves.add(("port", net, ""))
        else:
            raise SystemExit(f"net {net} in the cone of {register} has no driver")
    return members, leaves


# a cone as text with its leaves named and its inner nets numbered
def signature(register, cells, macros, driver, inputs):
    memo = {}

    def walk(net, depth):
        if net in memo:
            return memo[net]
        if net in driver:
            name, pin = driver[net]
            master, pins = cells[name]
            if is_logic(master, macros) and depth < 64:
                directions = macros[master][3]
                inner = ",".join(f"{p}={walk(n, depth + 1)}" for p, n in sorted(pins.items())
                                 if directions.get(p) == "INPUT")
                text = f"{CELL_SUFFIX.sub('', master)}({inner})"
            else:
                text = f"{base_name(name)}/{pin}"
        else:
            text = net
        memo[net] = text
        return text

    return walk(cells[register][1]["D"], 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="file of register name patterns")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", required=True, help="[frozen] table to write")
    parser.add_argument("--start", required=True, help="start database of the [frozen] table")
    parser.add_argument("--keep", nargs="+", required=True)
    args = parser.parse_args()

    macros = read_macros(args.lef)
    new_cells, inputs = read_netlist(args.synth, macros)
    old_cells, _ = read_netlist(args.released, macros)
    layout_cells, _ = read_netlist(args.layout, macros)
    new_driver = drivers_of(new_cells, macros)
    old_driver = drivers_of(old_cells, macros)

    patterns = [line.split("#")[0].strip() for line in open(args.changed)]
    patterns = [pattern for pattern in patterns if pattern]

    new_registers = {base_name(name): name for name, (master, _) in new_cells.items() if is_register(master)}
    old_registers = {base_name(name): name for name, (master, _) in old_cells.items() if is_register(master)}
    layout_registers = {base_name(name): name for name, (master, _) in layout_cells.items() if is_register(master)}
    if set(old_registers) != set(layout_registers):
        raise SystemExit("the released netlists do not hold the same registers")
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise SystemExit(f"the change removes registers: {removed[:5]}")
    added = sorted(set(new_registers) - set(old_registers))

    # registers taken in: those named as changed, and the new ones
    changed = sorted(base for base in old_registers if any(fnmatch.fnmatchcase(base, p) for p in patterns))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(base, pattern) for base in changed + added):
            raise SystemExit(f"pattern {pattern} names no register")
    taken = changed + [base for base in added if base not in changed]

    # registers whose cone text differs but that are not taken in
    differing = []
    for base in sorted(old_registers):
        if base in taken:
            continue
        old_text = signature(old_registers[base], old_cells, macros, old_driver, inputs)
        new_text = signature(new_registers[base], new_cells, macros, new_driver, inputs)
        if old_text != new_text:
            differing.append(base)

    members = set()
    leaves = set()
    for base in taken:
        cone_members, cone_leaves = cone(new_registers[base], new_cells, macros, new_driver, inputs)
        members |= cone_members
        leaves |= cone_leaves

    # leaves that are new registers get the new flop's output net
    def leaf_reference(leaf):
        kind, name, pin = leaf
        if kind == "port":
            return f"port {name}"
        if is_register(new_cells[name][0]):
            base = base_name(name)
            if base in added:
                return f"new {new_registers[base]}"
            return f"register {layout_registers[base]} {pin}"
        if name not in layout_cells:
            raise SystemExit(f"leaf {name}/{pin} is not in the layout")
        return f"pin {name} {pin}"

    net_reference = {}
    for leaf in leaves:
        kind, name, pin = leaf
        net = name if kind == "port" else new_cells[name][1][pin]
        net_reference[net] = leaf_reference(leaf)

    def net_name(net):
        if net in net_reference:
            return net_reference[net]
        return "net " + args.prefix + re.sub(r"[^\w\[\]]", "_", net.lstrip("\\")).strip("_")

    with open(args.tcl, "w") as out:
        out.write("# generated by eco/cones.py from the netlist of the changed RTL\n")
        out.write("set eco_cells {\n")
        for name in sorted(members):
            master, pins = new_cells[name]
            connections = " ".join(f"{{{pin} {{{net_name(net)}}}}}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{args.prefix}{name.strip('_')} {master} {{{connections}}}}}\n")
        out.write("}\n")
        # a new register takes the clock of the registers beside it in the
        # hierarchy that share its clock net
        out.write("set eco_new_registers {\n")
        for base in added:
            master, pins = new_cells[new_registers[base]]
            scope = base.rsplit(".", 1)[0] if "." in base else ""
            peers = sorted(layout_registers[other] for other in old_registers
                           if new_cells[new_registers[other]][1].get("CLK") == pins["CLK"])
            near = [peer for peer in peers if base_name(peer).startswith(scope + ".")] or peers
            if not near:
                raise SystemExit(f"no register shares the clock of {base}")
            out.write(f"    {{{new_registers[base]} {master} {{{net_name(pins['D'])}}} "
                      f"{{{net_name(pins['QN'])}}} {{{' '.join('{' + peer + '}' for peer in near[:64])}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for base in changed:
            out.write(f"    {{{layout_registers[base]} {{{net_name(new_cells[new_registers[base]][1]['D'])}}}}}\n")
        out.write("}\n")

    # cells of the released layout that feed the changed registers alone, and
    # so lose every load once those take their new cones
    layout_driver = drivers_of(layout_cells, macros)
    loads = {}
    for name, (master, pins) in layout_cells.items():
        directions = macros[master][3]
        for pin, net in pins.items():
            if directions.get(pin) == "INPUT":
                loads.setdefault(net, []).append((name, pin))
    old_cone = set()
    for base in changed:
        released, _ = cone(layout_registers[base], layout_cells, macros, layout_driver, inputs)
        old_cone |= released
    layout_outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)", open(args.layout).read(), re.M))
    retargeted = {(layout_registers[base], "D") for base in changed}
    dead = set()
    grown = True
    while grown:
        grown = False
        for name in sorted(old_cone - dead):
            master, pins = layout_cells[name]
            directions = macros[master][3]
            outputs = [net for pin, net in pins.items() if directions.get(pin) == "OUTPUT"]
            if any(re.sub(r"\[\d+\]$", "", net) in layout_outputs for net in outputs):
                continue
            if all(load in retargeted or load[0] in dead for net in outputs for load in loads.get(net, [])):
                dead.add(name)
                grown = True

    with open(args.frozen, "w") as out:
        out.write("# generated by eco/cones.py from the plan of the ECO, before its layout\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        out.write("keep = [" + ", ".join(f'"{item}"' for item in args.keep) + "]\n")
        out.write('reason = "The cells of the released cones that feed the changed registers alone lose every load '
                  'and are removed, and each new register joins the clock tree at the nearest leaf of its clock."\n')
        names = sorted(dead) + [new_registers[base] for base in added]
        out.write("except = [\n" + "".join(f'    "{name}",\n' for name in names) + "]\n")

    with open(args.report, "w") as out:
        out.write(f"changed registers {len(changed)}\n")
        out.write(f"new registers {len(added)}\n")
        for base in added:
            out.write(f"  new {base}\n")
        out.write(f"cone cells {len(members)}\n")
        out.write(f"cone leaves {len(leaves)}\n")
        out.write(f"released cone cells {len(old_cone)}\n")
        out.write(f"released cone cells left without loads {len(dead)}\n")
        out.write(f"registers not taken in whose cone text differs {len(differing)}\n")
        for base in differing:
            out.write(f"  differs {base}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
