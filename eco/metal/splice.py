#!/usr/bin/env python3
import argparse
import sys


# the lines of each net statement in the NETS section, by net name
def net_statements(path):
    with open(path) as layout:
        lines = layout.readlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        raise ValueError(f"{path} has no NETS section")
    statements = {}
    order = []
    current = None
    for index in range(start + 1, end):
        words = lines[index].split()
        if words and words[0] == "-" and current is None:
            current = [words[1], index]
        if current is not None and lines[index].rstrip().endswith(";"):
            statements[current[0]] = (current[1], index + 1)
            order.append(current[0])
            current = None
    if current is not None:
        raise ValueError(f"{path} ends inside the statement of {current[0]}")
    return lines, statements, order


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as listing:
        changed = [line.strip() for line in listing if line.strip()]
    patched_lines, patched, _ = net_statements(arguments.patched)
    routed_lines, routed, _ = net_statements(arguments.routed)

    # each changed net takes its statement from the routed session
    replacements = {}
    for name in changed:
        key = escaped(name)
        if key not in patched:
            raise ValueError(f"{name} is not a net of {arguments.patched}")
        if key not in routed:
            raise ValueError(f"{name} is not a net of {arguments.routed}")
        first, last = routed[key]
        text = routed_lines[first:last]
        if not any("ROUTED" in line for line in text):
            raise ValueError(f"{name} has no routing in {arguments.routed}")
        replacements[patched[key][0]] = (patched[key][1], text)

    out = []
    index = 0
    while index < len(patched_lines):
        if index in replacements:
            end, text = replacements[index]
            out.extend(text)
            index = end
        else:
            out.append(patched_lines[index])
            index += 1
    with open(arguments.out, "w") as spliced:
        spliced.writelines(out)
    print(f"splice: {len(replacements)} nets taken from {arguments.routed}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"splice: {error}")
