#!/usr/bin/env python3
import re
import sys

CHAIN_LINE = re.compile(r"^place: chain (\d+) in (\S+), (\d+) flip-flops, ends at (\S+)$")

# netlist lines as write_verilog puts them, escaped names ending at a space
NAME = r"(?:\\\S+(?:\s|$)|[A-Za-z_][A-Za-z0-9_$]*)"
NET = rf"(?:{NAME}\s*(?:\[\d+(?::\d+)?\])?|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)"
MODULE = re.compile(rf"\s*module\s+{NAME}\s*\((?P<rest>.*)$")
PORT = re.compile(rf"\s*{NAME}\s*(?P<end>,|\);)")
DECLARATION = re.compile(rf"\s*(?:input|output|inout|wire)\s+(?:\[\d+:\d+\]\s*)?{NAME}\s*;\s*$")
ASSIGN = re.compile(rf"\s*assign\s+{NET}\s*=\s*{NET}\s*;\s*$")
INSTANCE = re.compile(rf"\s*(?P<cell>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(?P<name>{NAME})\s*\((?P<rest>.*)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
PIN = re.compile(rf"\s*\.(?P<pin>[A-Za-z_][A-Za-z0-9_]*)\(\s*(?:{NET}\s*)?\)\s*(?P<end>,|\);)\s*$")
PIN_BUS = re.compile(rf"\s*\.(?P<pin>[A-Za-z_][A-Za-z0-9_]*)\(\s*\{{(?P<rest>.*)$")
BUS_ITEM = re.compile(rf"\s*{NET}\s*,(?P<rest>.*)$")
BUS_END = re.compile(rf"\s*{NET}\s*\}}\s*\)\s*(?P<end>,|\);)\s*$")
NO_PINS = re.compile(r"\s*\);\s*$")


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


def count_scan_flops(path):
    scan_flops = 0
    spares = 0
    modules = 0
    state = "header"
    pins = set()
    instance = None

    def unparsed():
        sys.exit(f"{path}:{number}: unparsed line: {line}")

    def close_instance():
        nonlocal scan_flops, spares, state
        if "SCD" in pins:
            # spare flip-flops are tied off and join no chain
            if instance.lstrip("\\").rstrip().startswith("spare_"):
                spares += 1
            else:
                scan_flops += 1
        state = "body"

    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            rest = None
            if state == "header":
                if not line.strip():
                    continue
                match = MODULE.match(line)
                if not match:
                    unparsed()
                modules += 1
                if modules > 1:
                    sys.exit(f"{path}:{number}: a second module, where a flat netlist is expected")
                state = "ports"
                rest = match["rest"]
            elif state == "ports":
                rest = line
            elif state == "body":
                if not line.strip() or DECLARATION.match(line) or ASSIGN.match(line):
                    continue
                if line.strip() == "endmodule":
                    state = "header"
                    continue
                match = INSTANCE.match(line)
                if not match or match["cell"] in KEYWORDS:
                    unparsed()
                instance = match["name"]
                pins = set()
                state = "pins"
                rest = match["rest"]
            else:
                rest = line

            # ports, pins and bus items, as many as the line holds
            while rest.strip():
                if state == "ports":
                    match = PORT.match(rest)
                    if not match:
                        unparsed()
                    rest = rest[match.end():]
                    if match["end"] == ");":
                        if rest.strip():
                            unparsed()
                        state = "body"
                elif state == "pins":
                    if NO_PINS.match(rest):
                        close_instance()
                        break
                    match = PIN.match(rest)
                    if match:
                        pins.add(match["pin"])
                        if match["end"] == ");":
                            close_instance()
                        break
                    match = PIN_BUS.match(rest)
                    if not match:
                        unparsed()
                    pins.add(match["pin"])
                    state = "bus"
                    rest = match["rest"]
                elif state == "bus":
                    match = BUS_END.match(rest)
                    if match:
                        state = "pins"
                        if match["end"] == ");":
                            close_instance()
                        break
                    match = BUS_ITEM.match(rest)
                    if not match:
                        unparsed()
                    rest = match["rest"]
                else:
                    unparsed()
    if modules == 0:
        sys.exit(f"{path}: no module")
    if state != "header":
        sys.exit(f"{path}: ends inside the module, without endmodule")
    return scan_flops, spares


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py CHAIN_LIST NETLIST PACKAGE")
    chain_list, netlist, package_path = sys.argv[1:]
    chains = read_chains(chain_list)
    stitched = sum(length for root, length in chains)

    # a scan flip-flop outside every chain would pass the flush unseen
    scan_flops, spares = count_scan_flops(netlist)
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
    print(f"scan_chains: {len(chains)} chains, {stitched} flip-flops, {spares} spare scan flip-flops exempted")


if __name__ == "__main__":
    main()
