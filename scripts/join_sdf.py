#!/usr/bin/env python3
import argparse
import re
import sys

INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
TRIPLE = re.compile(r"\(([^()]*)\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]*)"\s*\)\s*$')
INSTANCE = re.compile(r"^\s*\(INSTANCE(?:\s+(\S+))?\s*\)\s*$")
FRAME = re.compile(r"^\s*(\(DELAY|\(ABSOLUTE|\))\s*$")
UNESCAPED_DIVIDER = re.compile(r"(?<!\\)/")


class SdfError(Exception):
    pass


def depth_change(line):
    if "\\(" not in line and "\\)" not in line:
        return line.count("(") - line.count(")")
    change = 0
    escaped = False
    for character in line:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == "(":
            change += 1
        elif character == ")":
            change -= 1
    return change


# header lines, then each CELL block as its list of lines
def read_sdf(path):
    header = []
    cells = []
    depth = 0
    block = None
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            change = depth_change(line)
            if block is None and depth == 1 and line.strip() == "(CELL":
                block = []
            if block is not None:
                block.append(line)
                depth += change
                if depth == 1:
                    cells.append(block)
                    block = None
                continue
            depth += change
            if not cells:
                header.append(line)
            elif line.strip() and depth > 0:
                raise SdfError(f"{path}:{number}: text between CELL blocks")
    if depth != 0 or block is not None:
        raise SdfError(f"{path}: unbalanced parentheses")
    return header, cells


def header_value(header, key):
    for line in header:
        match = re.match(rf"^\s*\({key}\s+(.*)\)\s*$", line)
        if match:
            return match.group(1).strip()
    return None


def cell_identity(block):
    kind = CELLTYPE.match(block[1]) if len(block) > 1 else None
    instance = INSTANCE.match(block[2]) if len(block) > 2 else None
    if not kind or not instance:
        raise SdfError(f"CELL block without CELLTYPE and INSTANCE: {block[:3]}")
    return kind.group(1), instance.group(1)


# the INTERCONNECT rows of a design's own block
def interconnects(block):
    rows = []
    for line in block[3:-1]:
        match = INTERCONNECT.match(line)
        if match:
            rows.append((match.group(1), match.group(2), match.group(3)))
        elif not FRAME.match(line):
            raise SdfError(f"unexpected line in the design's block: {line.strip()}")
    return rows


def parse_values(text):
    triples = []
    for triple in TRIPLE.findall(text):
        parts = triple.split(":")
        if triple.strip() == "":
            parts = ["", "", ""]
        if len(parts) == 1:
            parts = parts * 3
        if len(parts) != 3:
            raise SdfError(f"cannot read delay '{text}'")
        triples.append([float(part) if part.strip() else None for part in parts])
    if len(triples) == 1:
        triples = triples * 2
    if len(triples) != 2:
        raise SdfError(f"cannot read delay '{text}'")
    return triples


def add_values(*texts):
    total = [[0.0, 0.0, 0.0], [0.0, 0.0, 0.0]]
    for text in texts:
        for edge, triple in enumerate(parse_values(text)):
            for index, value in enumerate(triple):
                if total[edge][index] is None or value is None:
                    total[edge][index] = None
                else:
                    total[edge][index] += value
    return " ".join("(" + ":".join("" if value is None else f"{value:.3f}" for value in triple) + ")"
                    for triple in total)


def split_pin(name):
    parts = UNESCAPED_DIVIDER.split(name)
    if len(parts) == 1:
        return None, name
    return "/".join(parts[:-1]), parts[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="CELLTYPE=SDF of the block")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    block_type, block_path = arguments.block.split("=", 1)

    top_header, top_cells = read_sdf(arguments.top)
    block_header, block_cells = read_sdf(block_path)
    for key in ("TIMESCALE", "DIVIDER"):
        if header_value(top_header, key) != header_value(block_header, key):
            raise SdfError(f"{key} differs: {header_value(top_header, key)} and {header_value(block_header, key)}")
    if header_value(top_header, "DIVIDER") != "/":
        raise SdfError("the divider must be /")

    # the block's own rows by port
    inbound = {}
    outbound = {}
    inside = []
    block_instances = []
    for block in block_cells:
        kind, instance = cell_identity(block)
        if instance is not None:
            block_instances.append(block)
            continue
        if kind != block_type:
            raise SdfError(f"{block_path}: design block of {kind}, not {block_type}")
        for source, target, values in interconnects(block):
            source_instance, _ = split_pin(source)
            target_instance, _ = split_pin(target)
            if source_instance is None and target_instance is None:
                raise SdfError(f"{block_path}: a wire from port {source} to port {target}")
            if source_instance is None:
                inbound.setdefault(source, []).append((target, values))
            elif target_instance is None:
                outbound.setdefault(target, []).append((source, values))
            else:
                inside.append((source, target, values))

    # the top's rows, with the block's copies left out
    copies = []
    top_rows = []
    top_instances = []
    for block in top_cells:
        kind, instance = cell_identity(block)
        if kind == block_type:
            copies.append(instance)
        elif instance is None:
            top_rows.extend(interconnects(block))
        else:
            top_instances.append(block)
    if not copies:
        raise SdfError(f"{arguments.top}: no instance of {block_type}")

    # A row that meets a copy's port is joined to the block's rows at that
    # port, so it runs from driver to load and the two wire delays add up.
    def ends(name, side):
        instance, port = split_pin(name)
        if instance not in copies:
            return [(name, None)]
        rows = (outbound if side == "source" else inbound).get(port, [])
        return [(f"{instance}/{pin}", values) for pin, values in rows]

    joined = []
    unused = 0
    for source, target, values in top_rows:
        sources = ends(source, "source")
        targets = ends(target, "target")
        if not sources or not targets:
            unused += 1
        for source_pin, source_values in sources:
            for target_pin, target_values in targets:
                parts = [text for text in (source_values, values, target_values) if text is not None]
                joined.append((source_pin, target_pin, add_values(*parts) if len(parts) > 1 else values))

    with open(arguments.output, "w") as output:
        output.write("".join(top_header))
        output.write(f" (CELL\n  (CELLTYPE {header_value(top_header, 'DESIGN')})\n  (INSTANCE)\n")
        output.write("  (DELAY\n   (ABSOLUTE\n")
        for source, target, values in joined:
            output.write(f"    (INTERCONNECT {source} {target} {values})\n")
        for copy in copies:
            for source, target, values in inside:
                output.write(f"    (INTERCONNECT {copy}/{source} {copy}/{target} {values})\n")
        output.write("   )\n  )\n )\n")
        for block in top_instances:
            output.write("".join(block))
        for copy in copies:
            for block in block_instances:
                instance = INSTANCE.match(block[2]).group(1)
                output.write(block[0] + block[1] + block[2].replace(instance, f"{copy}/{instance}", 1))
                output.write("".join(block[3:]))
        output.write(")\n")

    print(f"{arguments.output}: {len(top_instances)} top instances, {len(copies)} copies of {block_type} "
          f"with {len(block_instances)} instances each, {len(joined)} joined wires, "
          f"{len(inside)} wires inside each copy, {unused} wires to unused ports left out")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SdfError, OSError, ValueError) as error:
        print(f"join_sdf: {error}", file=sys.stderr)
        sys.exit(1)
