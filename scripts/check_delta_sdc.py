#!/usr/bin/env python3
import argparse
import re
import sys

PERIOD = re.compile(r"^\s*create_clock\b.*-period\s+([0-9.]+)")
DELAY = re.compile(r"^\s*set_(input|output)_delay\s+(?:-\w+\s+)*([0-9.]+)\s")


def periods(path):
    with open(path) as sdc:
        return [float(found.group(1)) for found in map(PERIOD.match, sdc) if found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--reference", required=True)
    arguments = parser.parse_args()

    reference = periods(arguments.reference)
    own = periods(arguments.sdc)
    if not reference or not own:
        print(f"check_delta_sdc: no create_clock in {arguments.reference if not reference else arguments.sdc}")
        return 1
    period = reference[0]

    # The synthesis reads times in the library's unit, ps, as the grade's
    # constraints write them. A period or delay in ns reads as a fraction
    # of a ps.
    failed = 0
    if own[0] != period:
        print(f"{arguments.sdc}: clock period {own[0]:g}, the grade's core period is {period:g} ps")
        failed += 1
    with open(arguments.sdc) as sdc:
        for number, line in enumerate(sdc, 1):
            if not line.lstrip().startswith(("set_input_delay", "set_output_delay")):
                continue
            found = DELAY.match(line)
            if not found:
                print(f"{arguments.sdc}:{number}: delay not read: {line.strip()}")
                failed += 1
                continue
            delay = float(found.group(2))
            if delay != 0 and not 1 <= delay < period:
                print(f"{arguments.sdc}:{number}: delay {delay:g} is not in ps below the {period:g}-ps period")
                failed += 1

    if failed:
        print("check_delta_sdc: FAIL")
        return 1
    print(f"check_delta_sdc: PASS, period {period:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
