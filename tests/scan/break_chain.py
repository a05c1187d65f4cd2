#!/usr/bin/env python3
"""Writes a copy of a netlist in which two scan flip-flops have exchanged their scan data inputs, which crosses or
cuts their chains, for a run of scripts/scan_shift.sh that must fail."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--first", type=int, default=100, help="index of the first scan input, in netlist order")
parser.add_argument("--second", type=int, default=15000, help="index of the second")
args = parser.parse_args()

text = open(args.netlist).read()
pins = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
if max(args.first, args.second) >= len(pins):
    sys.exit(f"break_chain: {len(pins)} scan inputs, fewer than asked for")
first, second = pins[args.first], pins[args.second]
if first.group(1) == second.group(1):
    sys.exit("break_chain: both scan inputs are on one net")
pieces = [text[:first.start(1)], second.group(1), text[first.end(1):second.start(1)], first.group(1), text[second.end(1):]]
with open(args.output, "w") as handle:
    handle.write("".join(pieces))
print(f"break_chain: scan inputs {args.first} ({first.group(1).strip()}) and {args.second} ({second.group(1).strip()}) exchanged")
