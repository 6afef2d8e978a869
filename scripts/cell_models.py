#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|type|memory|statetable|pg_pin|timing)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{?')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def used_cells(netlists):
    defined = set()
    used = set()
    for path in netlists:
        with open(path, errors="replace") as netlist:
            for line in netlist:
                words = line.split()
                if not words:
                    continue
                if words[0] == "module":
                    defined.add(words[1].split("(")[0])
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    used.add(match.group(1))
    return used - defined


# Liberty is read line by line, as the kit writes one statement to a line.
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        types = {}
        stack = []
        cell = None
        with open_text(path) as liberty:
            for line in liberty:
                opened = line.count("{")
                closed = line.count("}")
                match = GROUP.match(line)
                if match and opened:
                    kind, name = match.group(1), match.group(2).strip()
                    if kind == "cell":
                        cell = None
                        if name in wanted and name not in cells:
                            cell = {"pins": {}, "order": [], "ff": None, "latch": None, "gate": None,
                                    "memory": False, "timings": []}
                            cells[name] = cell
                    entry = {"kind": kind, "name": name, "attributes": {}}
                    if kind == "type":
                        types[name] = entry["attributes"]
                    elif cell is not None and kind in ("pin", "bus") and stack and stack[-1]["kind"] == "cell":
                        cell["pins"][name] = entry["attributes"]
                        cell["order"].append(name)
                    elif cell is not None and kind in ("ff", "latch"):
                        entry["attributes"]["states"] = [part.strip() for part in name.split(",")]
                        cell[kind] = entry["attributes"]
                    elif cell is not None and kind == "memory":
                        cell["memory"] = True
                    elif cell is not None and kind == "timing" and stack and stack[-1]["kind"] == "pin":
                        cell["timings"].append((stack[-1]["name"], entry["attributes"]))
                    stack.append(entry)
                    opened -= 1
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack:
                        stack[-1]["attributes"].setdefault(attribute.group(1), attribute.group(2).strip())
                        if cell is not None and attribute.group(1) == "clock_gating_integrated_cell":
                            cell["gate"] = attribute.group(2).strip()
                for _ in range(opened):
                    stack.append({"kind": "other", "name": "", "attributes": {}})
                for _ in range(closed):
                    if stack:
                        stack.pop()
        for cell_data in cells.values():
            for pin in cell_data["pins"].values():
                if "bus_type" in pin and pin["bus_type"] in types:
                    bus = types[pin["bus_type"]]
                    pin["range"] = (int(bus.get("bit_from", 0)), int(bus.get("bit_to", 0)))
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def verilog_expression(function):
    tokens = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot read function '{function}'")
        tokens.append(match.group(1))
        position = match.end()

    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"~{primary()}"
        elif token == "(":
            result = f"({disjunction()})"
            take()
        elif token in ("0", "1"):
            result = f"1'b{token}"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" if "&" in term else term for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    return disjunction()


def port_list(cell):
    declarations = []
    for name in cell["order"]:
        pin = cell["pins"][name]
        direction = pin.get("direction", "input")
        if direction == "internal":
            continue
        width = ""
        if "range" in pin:
            width = f"[{pin['range'][0]}:{pin['range'][1]}] "
        declarations.append(f"    {direction} wire {width}{name}")
    return declarations


# An unknown clock edge or enable keeps the state only where the new value
# equals it, so an unknown clock never passes for a clean one.
def clocked_model(name, cell, lines):
    group = cell["ff"] or cell["latch"]
    if "clear" in group or "preset" in group:
        raise ValueError(f"{name}: flops with clear or preset have no model")
    if cell["ff"]:
        state, inverse = group["states"]
        clock = verilog_expression(group["clocked_on"])
        lines.append(f"    reg {state};")
        lines.append(f"    reg last_clock;")
        lines.append(f"    wire next_state = {verilog_expression(group['next_state'])};")
        lines.append(f"    wire {inverse} = ~{state};")
        lines.append(f"    always @({clock}) begin")
        lines.append(f"        if (last_clock === 1'b0 && ({clock}) === 1'b1)")
        lines.append(f"            {state} <= next_state;")
        lines.append(f"        else if ((last_clock !== 1'b1 && ({clock}) !== 1'b0) && {state} !== next_state)")
        lines.append(f"            {state} <= 1'bx;")
        lines.append(f"        last_clock = {clock};")
        lines.append(f"    end")
    else:
        state, inverse = group["states"]
        enable = verilog_expression(group["enable"])
        data = verilog_expression(group["data_in"])
        lines.append(f"    reg {state};")
        lines.append(f"    wire {inverse} = ~{state};")
        lines.append(f"    always @* begin")
        lines.append(f"        if (({enable}) === 1'b1)")
        lines.append(f"            {state} = {data};")
        lines.append(f"        else if (({enable}) !== 1'b0 && {state} !== ({data}))")
        lines.append(f"            {state} = 1'bx;")
        lines.append(f"    end")


# the enable passes while the clock is low
def gate_model(name, cell, lines):
    pins = cell["pins"]
    clock = next(pin for pin, data in pins.items() if data.get("clock_gate_clock_pin") == "true")
    enable = next(pin for pin, data in pins.items() if data.get("clock_gate_enable_pin") == "true")
    test = [pin for pin, data in pins.items() if data.get("clock_gate_test_pin") == "true"]
    output = next(pin for pin, data in pins.items() if data.get("clock_gate_out_pin") == "true")
    if cell["gate"] != "latch_posedge_precontrol":
        raise ValueError(f"{name}: clock gate kind {cell['gate']} has no model")
    open_value = " | ".join([enable] + test)
    lines.append(f"    reg open_latch;")
    lines.append(f"    always @* begin")
    lines.append(f"        if ({clock} === 1'b0)")
    lines.append(f"            open_latch = {open_value};")
    lines.append(f"        else if ({clock} !== 1'b1 && open_latch !== ({open_value}))")
    lines.append(f"            open_latch = 1'bx;")
    lines.append(f"    end")
    lines.append(f"    assign {output} = {clock} & open_latch;")


PATH_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge"}
CHECK_TYPES = {"setup_rising": ("setup", "posedge"), "hold_rising": ("hold", "posedge"),
               "setup_falling": ("setup", "negedge"), "hold_falling": ("hold", "negedge")}
NAME = re.compile(r"[A-Za-z_]\w*$")
LITERAL = re.compile(r"~?[A-Za-z_]\w*$")


# The condition of an arc is written as the timer writes it into SDF: the
# Liberty's sdf_cond, or else its when. A sdf_cond that names no pin becomes
# a wire of that name.
def sdf_condition(cell, timing, wires):
    if "sdf_cond" in timing:
        condition = timing["sdf_cond"].strip()
        if NAME.match(condition) and condition not in cell["pins"]:
            wires[condition] = verilog_expression(timing["when"])
        return condition
    if "when" in timing:
        return verilog_expression(timing["when"])
    return None


def add_unique(items, item):
    if item not in items:
        items.append(item)


# A check that the Liberty also gives under conditions is modelled with its
# conditions alone, so that a check on SI acts only with SE high. The SDF row
# without a condition sets all of them first, and the conditional rows follow.
def specify_block(name, cell):
    wires = {}
    paths = {}
    checks = {}
    widths = {}
    for pin, timing in cell["timings"]:
        kind = timing.get("timing_type", "combinational")
        related = timing.get("related_pin", "").split()
        condition = sdf_condition(cell, timing, wires)
        if kind in PATH_TYPES:
            # a path starts at an input, as in the timer's SDF, so the full
            # adder's arc from CON to SN is left out
            for source in related:
                if cell["pins"].get(source, {}).get("direction") == "input":
                    add_unique(paths.setdefault((source, pin), []), condition)
        elif kind in CHECK_TYPES:
            check, edge = CHECK_TYPES[kind]
            for clock in related:
                group = checks.setdefault((pin, clock, edge), {})
                group.setdefault(condition, set()).add(check)
        elif kind == "min_pulse_width":
            add_unique(widths.setdefault(pin, []), condition)
        else:
            raise ValueError(f"{name}: timing type {kind} has no model")

    lines = [f"    wire {wire} = {expression};" for wire, expression in wires.items()]
    lines.append("    specify")
    for (source, pin), conditions in paths.items():
        for condition in conditions:
            if condition is None:
                prefix = "ifnone " if len(conditions) > 1 else ""
                lines.append(f"        {prefix}({source} => {pin}) = 0;")
            else:
                lines.append(f"        if ({condition}) ({source} => {pin}) = 0;")

    def event(edge, pin, condition):
        if condition is None:
            return f"{edge} {pin}"
        if not LITERAL.match(condition):
            raise ValueError(f"{name}: check condition '{condition}' has no model")
        return f"{edge} {pin} &&& {condition}"

    for (pin, clock, edge), group in checks.items():
        conditions = [condition for condition in group if condition is not None] or [None]
        for condition in conditions:
            clock_event = event(edge, clock, condition)
            for data_edge in ("posedge", "negedge"):
                data_event = event(data_edge, pin, condition)
                if group[condition] == {"setup", "hold"}:
                    lines.append(f"        $setuphold({clock_event}, {data_event}, 0, 0);")
                elif "setup" in group[condition]:
                    lines.append(f"        $setup({data_event}, {clock_event}, 0);")
                else:
                    lines.append(f"        $hold({clock_event}, {data_event}, 0);")
    for pin, conditions in widths.items():
        for condition in [condition for condition in conditions if condition is not None] or [None]:
            for edge in ("posedge", "negedge"):
                lines.append(f"        $width({event(edge, pin, condition)}, 0);")
    lines.append("    endspecify")
    return lines


def cell_model(name, cell):
    lines = [f"module {name} ("]
    lines.append(",\n".join(port_list(cell)))
    lines.append(");")
    outputs = [pin for pin in cell["order"] if cell["pins"][pin].get("direction") == "output"]
    if cell["gate"]:
        gate_model(name, cell, lines)
    elif cell["ff"] or cell["latch"]:
        clocked_model(name, cell, lines)
        for pin in outputs:
            lines.append(f"    assign {pin} = {verilog_expression(cell['pins'][pin]['function'])};")
    elif cell["memory"]:
        # only the ports of a memory, which reads unknown
        for pin in outputs:
            lines.append(f"    assign {pin} = 'x;")
    else:
        for pin in outputs:
            if "function" not in cell["pins"][pin]:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"    assign {pin} = {verilog_expression(cell['pins'][pin]['function'])};")
    if cell["timings"] and not cell["memory"]:
        lines.extend(specify_block(name, cell))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    wanted = used_cells(arguments.netlist)
    cells = read_liberty(arguments.liberty, wanted)
    # SDF delays below a picosecond, such as short port wires, are kept
    models = ["`timescale 1ns / 1fs", ""]
    missing = []
    for name in sorted(wanted):
        if name in cells:
            try:
                models.append(cell_model(name, cells[name]))
            except (ValueError, KeyError, StopIteration) as error:
                print(f"no model for {name}: {error}", file=sys.stderr)
                return 1
        elif PHYSICAL.match(name):
            models.append(f"module {name} ();\nendmodule")
        else:
            missing.append(name)
        models.append("")
    if missing:
        print(f"no Liberty model for: {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write("\n".join(models))
    print(f"{len(wanted)} cell models written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
