#!/usr/bin/env python3
import re
import sys

CHAIN_LINE = re.compile(r"^place: chain (\d+) in (\S+), (\d+) flip-flops, ends at (\S+)$")


def read_chains(path):
    chains = {}
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if not line.startswith("place: chain"):
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unparsed chain line: {line}")
            chain, root, length = int(match[1]), match[2], int(match[3])
            if chain in chains:
                sys.exit(f"{path}:{number}: chain {chain} listed twice")
            if length < 1:
                sys.exit(f"{path}:{number}: chain {chain} has no flip-flop")
            chains[chain] = (root, length)
    if not chains:
        sys.exit(f"{path}: no chain listed")
    missing = sorted(set(range(max(chains) + 1)) - set(chains))
    if missing:
        sys.exit(f"{path}: chains {missing} not listed")
    return [chains[chain] for chain in range(len(chains))]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py CHAIN_LIST NETLIST PACKAGE")
    chain_list, netlist, package_path = sys.argv[1:]
    chains = read_chains(chain_list)
    stitched = sum(length for root, length in chains)

    # a scan flip-flop outside every chain would pass the flush unseen
    with open(netlist) as text:
        scan_flops = text.read().count(".SCD(")
    if scan_flops != stitched:
        sys.exit(f"{netlist} has {scan_flops} scan flip-flops, the chains of {chain_list} {stitched}")

    lengths = ", ".join(str(length) for root, length in chains)
    roots = ", ".join(f'"{root}"' for root, length in chains)
    with open(package_path, "w") as package:
        package.write("`timescale 1ns/1ps\n\npackage scan_chains_pkg;\n\n")
        package.write(f"  localparam int CHAINS = {len(chains)};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        package.write(f"  localparam int LONGEST = {max(length for root, length in chains)};\n")
        package.write(f"  localparam string ROOT [CHAINS] = '{{{roots}}};\n\n")
        package.write("endpackage\n")
    print(f"scan_chains: {len(chains)} chains, {stitched} flip-flops")


if __name__ == "__main__":
    main()
