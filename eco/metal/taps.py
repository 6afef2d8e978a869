#!/usr/bin/env python3
import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+wire\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*,?\s*$", re.M)


# The change is written at the registers that it reads. A base net that
# carries the complement of such an input, after an inverter that the
# register drives, is named "inverted" in the connection table, and this
# wrapper takes the net as it is, so that synthesis folds the inversion.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delta", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.delta) as source:
        text = source.read()
    module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    ports = PORT.findall(text)
    if not ports:
        raise ValueError(f"{arguments.delta} declares no ports")
    inverted = set()
    with open(arguments.connections) as table:
        for number, line in enumerate(table, 1):
            words = line.split("#")[0].split()
            if len(words) == 4 and words[3] == "inverted":
                inverted.add(words[0])
            elif words and len(words) != 3:
                raise ValueError(f"{arguments.connections}:{number}: expected port, instance, pin and a polarity word")

    lines = [f"module {arguments.top} ("]
    declarations = []
    for direction, high, low, name in ports:
        width = f"[{high}:{low}] " if high else ""
        declarations.append(f"    {direction} wire {width}{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    connections = []
    found = set()
    for direction, high, low, name in ports:
        bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) - 1, -1)] if high else [name]
        if direction == "input" and any(bit in inverted for bit in bits):
            found |= {bit for bit in bits if bit in inverted}
            value = ", ".join(f"~{bit}" if bit in inverted else bit for bit in bits)
            width = f"[{high}:{low}] " if high else ""
            lines.append(f"    wire {width}{name}_value = {{{value}}};")
            connections.append(f"        .{name}({name}_value)")
        else:
            connections.append(f"        .{name}({name})")
    missing = sorted(inverted - found)
    if missing:
        raise ValueError(f"inverted taps that are no input bit: {', '.join(missing)}")
    lines.append("")
    lines.append(f"    {module} u_delta (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")
    lines.append("endmodule")
    with open(arguments.out, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, AttributeError) as error:
        sys.exit(f"taps: {error}")
