#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import is_repeater, read_components, read_macros, read_nets

SCAN_FLOP = re.compile(r"^SDF")
SCAN_IN = re.compile(r"^scan_in\[([0-9]+)\]$")


# Follows each chain from scan_in[c] to scan_out[c] through SI pins, the
# buffers and inverters that repair puts on its nets, and the chains of the
# blocks, whose lengths are given by master and chain.
def trace(def_path, macros, blocks):
    components = read_components(def_path)
    nets = read_nets(def_path)
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    lengths = {}
    faults = []
    on_chains = set()
    ports = sorted((int(SCAN_IN.match(pin).group(1)), pin)
                   for instance, pin in net_of if instance == "PIN" and SCAN_IN.match(pin))
    for chain, port in ports:
        net = net_of[("PIN", port)]
        length = 0
        visited = set()
        end = f"scan_out[{chain}]"
        while True:
            if net in visited:
                faults.append(f"chain {chain} loops at net {net}")
                break
            visited.add(net)

            # next scan input
            found = []
            queue = [net]
            while queue:
                current = queue.pop()
                for instance, pin in nets.get(current, []):
                    if instance == "PIN":
                        if pin == end:
                            found.append(("end", None, None, 0))
                        continue
                    master = components.get(instance, "")
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", instance, net_of.get((instance, "QN")), 1))
                    elif master in macros and is_repeater(macros[master]) and pin == "A":
                        queue.append(net_of.get((instance, "Y")))
                    elif master in blocks and SCAN_IN.match(pin):
                        quarter = int(SCAN_IN.match(pin).group(1))
                        found.append(("block", instance, net_of.get((instance, f"scan_out[{quarter}]")),
                                      blocks[master].get(quarter)))
            if len(found) != 1:
                faults.append(f"chain {chain} {'stops' if not found else 'forks'} after {length} flops at net {net}")
                break
            kind, instance, net, flops = found[0]
            if kind == "end":
                lengths[chain] = length
                break
            if flops is None:
                faults.append(f"chain {chain} enters {instance} where the block has no chain")
                break
            length += flops
            if kind == "flop":
                on_chains.add(instance)
            if net is None:
                faults.append(f"chain {chain} has no net behind {instance}")
                break

    off_chains = [instance for instance, master in components.items()
                  if SCAN_FLOP.match(master) and instance not in on_chains]
    return lengths, off_chains, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--spread-max", type=float, required=True,
                        help="percent that the longest chain may exceed the shortest")
    arguments = parser.parse_args()

    try:
        macros = read_macros(arguments.lef)
        blocks = {}
        for block in arguments.block:
            master, path = block.split("=", 1)
            lengths, off_chains, faults = trace(path, macros, {})
            if faults or off_chains:
                print(f"{arguments.name}: FAIL, the chains of {master} in {path} are broken")
                return 1
            blocks[master] = lengths
            print(f"{master}: chains of {' '.join(str(length) for length in lengths.values())} flops from {path}")
        lengths, off_chains, faults = trace(arguments.def_path, macros, blocks)
    except (OSError, ValueError) as error:
        print(f"{arguments.name}: FAIL, cannot trace the chains: {error}")
        return 1

    for fault in faults:
        print(fault)
    for instance in off_chains[:20]:
        print(f"scan flop {instance} is on no chain")
    for chain, length in sorted(lengths.items()):
        print(f"chain {chain}: {length} flops")
    if not lengths:
        print(f"{arguments.name}: FAIL, no chain from scan_in to scan_out in {arguments.def_path}")
        return 1

    shortest = min(lengths.values())
    longest = max(lengths.values())
    spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
    passed = (len(lengths) == arguments.chains and not faults and not off_chains
              and spread <= arguments.spread_max)
    print(f"{arguments.name}: {'PASS' if passed else 'FAIL'}, {len(lengths)} chains ({arguments.chains} wanted) "
          f"of {shortest} to {longest} flops, longest {spread:.2f}% over shortest "
          f"(at most {arguments.spread_max:g}%), {len(faults)} broken, {len(off_chains)} scan flops off the chains, "
          f"from {arguments.def_path}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
