#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import read_macros, statements

SPARE = re.compile(r"^spare_(\d+)_(\w+?)(?:_\d+)?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--kinds", nargs="+", required=True)
    parser.add_argument("--used", type=int, required=True)
    arguments = parser.parse_args()

    macros = read_macros(arguments.lef)
    masters = {}
    status = {}
    for words in statements(arguments.layout, "COMPONENTS"):
        if words[0] == "-" and SPARE.match(words[1].replace("\\", "")):
            name = words[1].replace("\\", "")
            masters[name] = words[2]
            status[name] = "FIXED" if "FIXED" in words else "PLACED" if "PLACED" in words else "UNPLACED"
    pin_nets = {}
    for words in statements(arguments.layout, "NETS"):
        if words[0] != "-":
            continue
        index = 2
        while index + 3 <= len(words) and words[index] == "(":
            pin_nets[(words[index + 1].replace("\\", ""), words[index + 2])] = words[1].replace("\\", "")
            index += 4

    faults = []
    groups = {int(SPARE.match(name).group(1)) for name in masters}
    if len(groups) != arguments.groups:
        faults.append(f"{len(groups)} spare groups, {arguments.groups} expected")
    table = {}
    used = 0
    for name in sorted(masters):
        group, role = int(SPARE.match(name).group(1)), SPARE.match(name).group(2)
        master = masters[name]
        if status[name] != "FIXED":
            faults.append(f"{name} is {status[name].lower()}, not fixed")
        if role == "tie":
            continue
        if master not in arguments.kinds:
            faults.append(f"{name} is a {master}, which no group holds")
            continue
        tie = pin_nets.get((f"spare_{group}_tie", "L"))
        if tie is None:
            faults.append(f"spare group {group} has no tie net")
            continue
        inputs = [pin for pin, direction in macros[master][3].items()
                  if direction == "INPUT" and pin not in ("CLK", "SE", "SI")]
        tied = all(pin_nets.get((name, pin)) == tie for pin in inputs)
        if not tied and any(pin_nets.get((name, pin)) == tie for pin in inputs):
            faults.append(f"{name} has inputs both tied and in use")
        counts = table.setdefault(master, [0, 0])
        counts[0 if tied else 1] += 1
        used += 0 if tied else 1

    print(f"{arguments.name}: {len(groups)} groups in {arguments.layout}")
    print(f"{'kind':24} {'left':>6} {'used':>6}")
    for master, (left, taken) in sorted(table.items()):
        print(f"{master:24} {left:6} {taken:6}")
    print(f"{'all':24} {sum(left for left, _ in table.values()):6} {used:6}")
    if used != arguments.used:
        faults.append(f"{used} spares are in use, {arguments.used} expected")
    for fault in faults:
        print(f"{arguments.name}: {fault}")
    if faults:
        print(f"{arguments.name}: FAIL")
        sys.exit(1)
    print(f"{arguments.name}: PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_spares: {error}")
