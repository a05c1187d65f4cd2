#!/usr/bin/env python3
"""Sums the sign-off's per-instance power table by unit and by class.

usage: power_breakdown.py INSTANCES.tsv [--sram-mw 4.0] [--registers UNIT] [--top N]
"""
import argparse
import csv
import re
import sys
from collections import defaultdict

UNITS = [
    ("g_lane[", "lane receivers"),
    ("u_lane_deskew.", "deskew"),
    ("u_capture.", "capture writer"),
    ("u_sample_bus.", "sample bus"),
    ("u_corr_array.", "correlator array"),
    ("u_energy.", "energy unit"),
    ("u_measure.", "measurement unit"),
    ("u_gap_seq.", "gap sequencer"),
    ("u_report_out.", "report output"),
    ("u_ahb_port.", "AHB port"),
]
CLASSES = ["flip-flops", "clock gates", "clock tree", "combinational", "SRAM"]


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    if "." in name:
        return "top level"
    return "flat names"


def class_of(name, cell):
    if cell.startswith("sky130_sram_"):
        return "SRAM"
    if "dlclkp" in cell:
        return "clock gates"
    if re.search(r"__(s?e?df|dfr|dfs|dfx|dfb)", cell):
        return "flip-flops"
    # tree cells, root buffers and the balancing delays at SRAM clock pins and test-clock inputs
    if name.startswith("clkbuf_") or re.search(r"_(root_buffer|clock_delay|test_delay)$", name):
        return "clock tree"
    return "combinational"


def register_group(name):
    # bus bits and generate indices folded, so that a register bus reads as one group
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--sram-mw", type=float, default=4.0)
parser.add_argument("--registers", metavar="UNIT")
parser.add_argument("--top", type=int, default=25)
args = parser.parse_args()

power = defaultdict(float)
count = defaultdict(int)
groups = defaultdict(float)
group_count = defaultdict(int)
srams = 0
rows = 0
with open(args.table) as table:
    reader = csv.DictReader(table, delimiter="\t")
    if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
        sys.exit(f"power_breakdown: {args.table} has no instance, cell and total_w columns")
    for row in reader:
        try:
            watts = float(row["total_w"])
        except (TypeError, ValueError):
            sys.exit(f"power_breakdown: unreadable power in line {reader.line_num}: {row}")
        rows += 1
        name = row["instance"]
        cell = row["cell"]
        unit = unit_of(name)
        kind = class_of(name, cell)
        if kind == "SRAM":
            srams += 1
            unit = "SRAMs"
        elif kind == "clock tree":
            unit = "clock trees"
        power[unit, kind] += watts * 1e3
        count[unit, kind] += 1
        if args.registers and unit == args.registers and kind in ("flip-flops", "clock gates"):
            groups[register_group(name)] += watts * 1e3
            group_count[register_group(name)] += 1
if rows == 0:
    sys.exit(f"power_breakdown: {args.table} has no rows")

units = sorted({unit for unit, _ in power}, key=lambda unit: -sum(power[unit, kind] for kind in CLASSES))
width = max(len(unit) for unit in units + ["SRAM allowance", "unit"])
print(f"{'unit':<{width}}" + "".join(f"{kind:>15}" for kind in CLASSES) + f"{'total mW':>12}{'flops':>8}")
for unit in units:
    total = sum(power[unit, kind] for kind in CLASSES)
    print(f"{unit:<{width}}" + "".join(f"{power[unit, kind]:15.2f}" for kind in CLASSES)
          + f"{total:12.2f}{count[unit, 'flip-flops']:8d}")
allowance = srams * args.sram_mw
print(f"{'SRAM allowance':<{width}}" + " " * 15 * len(CLASSES) + f"{allowance:12.2f}")
totals = [sum(power[unit, kind] for unit in units) for kind in CLASSES]
flops = sum(count[unit, "flip-flops"] for unit in units)
print(f"{'total':<{width}}" + "".join(f"{value:15.2f}" for value in totals)
      + f"{sum(totals) + allowance:12.2f}{flops:8d}")
gates = sum(count[unit, "clock gates"] for unit in units)
print(f"\n{srams} SRAMs at {args.sram_mw} mW each, {gates} clock gates, {flops} flip-flops, {rows} instances")

if args.registers:
    print(f"\nregister groups of {args.registers}, mW and flops")
    for name, value in sorted(groups.items(), key=lambda item: -item[1])[:args.top]:
        print(f"{value:8.3f} {group_count[name]:6d}  {name}")
