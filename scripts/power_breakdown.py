#!/usr/bin/env python3
"""Sums the sign-off's per-instance power table by unit and by class.

usage: power_breakdown.py INSTANCES.tsv [--netlist NETLIST.v] [--sram-mw 4.0] [--registers UNIT] [--top N]
                          [--liberty LIB]
"""
import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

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
CLASSES = ["flip-flops", "clock gates", "clock tree", "combinational", "SRAM", "spare cells"]
SPARE_PREFIX = "spare_"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM"}


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    if "." in name:
        return "top level"
    return "flat names"


def is_flip_flop(cell):
    return re.search(r"__(s?e?df|dfr|dfs|dfx|dfb)", cell) is not None


def class_of(name, cell, used):
    if name.startswith(SPARE_PREFIX) and name not in used:
        return "spare cells"
    if cell.startswith("sky130_sram_"):
        return "SRAM"
    if "dlclkp" in cell:
        return "clock gates"
    if is_flip_flop(cell):
        return "flip-flops"
    # tree cells, root buffers and the balancing delays at SRAM clock pins and test-clock inputs
    if name.startswith("clkbuf_") or re.search(r"_(root_buffer|clock_delay|test_delay)$", name):
        return "clock tree"
    return "combinational"


def clock_pin_capacitance(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"power_breakdown: cannot read the Liberty file: {error}")
    unit = re.search(r'capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*"?(pf|ff)"?\s*\)', text, re.IGNORECASE)
    if not unit:
        sys.exit(f"power_breakdown: {path} has no capacitive_load_unit")
    scale = float(unit[1]) * (1.0 if unit[2].lower() == "pf" else 1e-3)
    starts = [(match.start(), match[1]) for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text)]
    bounds = {name: (start, end) for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)])}
    picofarads = {}
    for cell in cells:
        if cell not in bounds:
            sys.exit(f"power_breakdown: no cell {cell} in {path}")
        body = text[bounds[cell][0]:bounds[cell][1]]
        pin = re.search(r'\bpin\s*\(\s*"?CLK"?\s*\)\s*\{', body)
        if not pin:
            sys.exit(f"power_breakdown: no CLK pin of {cell} in {path}")
        depth = 0
        for end in range(pin.end() - 1, len(body)):
            depth += {"{": 1, "}": -1}.get(body[end], 0)
            if depth == 0:
                break
        value = re.search(r"(?<![A-Za-z_])capacitance\s*:\s*([0-9.eE+-]+)\s*;", body[pin.end():end])
        if not value:
            sys.exit(f"power_breakdown: no capacitance on the CLK pin of {cell} in {path}")
        picofarads[cell] = float(value[1]) * scale
    return picofarads


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"power_breakdown: cannot read the netlist: {error}")
    instances = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match[3])}
        instances[match[2].strip().lstrip("\\")] = pins
    if not instances:
        sys.exit(f"power_breakdown: {path} holds no cells")
    return instances


# A spare is used once a pin other than its clock leaves its group's tie. It is counted in the unit whose cells its
# outputs reach, through other used spares, since its name tells no unit.
def used_spares(instances):
    loads = defaultdict(list)
    for name, pins in instances.items():
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads[net].append(name)
    used = set()
    for name, pins in instances.items():
        group = re.match(rf"({SPARE_PREFIX}(?:[a-z0-9]+_)?g[0-9]+)_", name)
        if group and any(net not in ("", f"{group[1]}_low", f"{group[1]}_high")
                         for pin, net in pins.items() if pin != "CLK"):
            used.add(name)
    units = {}
    for name in used:
        reached = Counter()
        seen = {name}
        waiting = [name]
        while waiting:
            pins = instances[waiting.pop()]
            for net in [net for pin, net in pins.items() if pin in OUTPUT_PINS and net]:
                for load in loads[net]:
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in used:
                        waiting.append(load)
                    else:
                        reached[unit_of(load)] += 1
        units[name] = min(reached, key=lambda unit: (-reached[unit], unit)) if reached else "top level"
    return units


def register_group(name):
    # bus bits and generate indices folded, so that a register bus reads as one group
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--netlist", help="routed netlist of the same layout, which tells the used spares from the others")
parser.add_argument("--sram-mw", type=float, default=4.0)
parser.add_argument("--registers", metavar="UNIT")
parser.add_argument("--top", type=int, default=25)
parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                    "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
parser.add_argument("--volts", type=float, default=1.8)
parser.add_argument("--clock-mhz", type=float, default=107.52)
args = parser.parse_args()

used_units = {}
netlist_spares = None
if args.netlist:
    instances = read_netlist(args.netlist)
    used_units = used_spares(instances)
    netlist_spares = {name for name in instances if name.startswith(SPARE_PREFIX)}

power = defaultdict(float)
count = defaultdict(int)
groups = defaultdict(float)
group_count = defaultdict(int)
srams = 0
rows = 0
spare_flops = defaultdict(int)
table_spares = set()
used_power = defaultdict(float)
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
        unit = used_units.get(name) or unit_of(name)
        kind = class_of(name, cell, used_units)
        if name.startswith(SPARE_PREFIX):
            table_spares.add(name)
        if name in used_units:
            used_power[unit] += watts * 1e3
        if kind == "SRAM":
            srams += 1
            unit = "SRAMs"
        elif kind == "clock tree":
            unit = "clock trees"
        elif kind == "spare cells":
            unit = "spare cells"
            if is_flip_flop(cell):
                spare_flops[cell] += 1
        power[unit, kind] += watts * 1e3
        count[unit, kind] += 1
        if args.registers and unit == args.registers and kind in ("flip-flops", "clock gates"):
            groups[register_group(name)] += watts * 1e3
            group_count[register_group(name)] += 1
if rows == 0:
    sys.exit(f"power_breakdown: {args.table} has no rows")
if netlist_spares is not None and netlist_spares != table_spares:
    sys.exit(f"power_breakdown: {args.table} and {args.netlist} hold different spare cells "
             f"({len(table_spares - netlist_spares)} only in the table, {len(netlist_spares - table_spares)} only "
             f"in the netlist), so they come from different layouts")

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
spares = sum(count[unit, "spare cells"] for unit in units)
print(f"\n{srams} SRAMs at {args.sram_mw} mW each, {gates} clock gates, {flops} flip-flops, {rows} instances, "
      f"{spares} {'unused ' if args.netlist else ''}spare cells with {sum(spare_flops.values())} flip-flops")
if args.netlist:
    served = Counter(used_units.values())
    print(f"{len(used_units)} used spare cells, counted in the units that they drive"
          + "".join(f", {unit} {served[unit]} with {used_power[unit]:.3f} mW" for unit in sorted(served)))
else:
    print("used and unused spare cells not told apart, since no --netlist was given")

spare_power = totals[CLASSES.index("spare cells")]
total = sum(totals) + allowance
print(f"total {total:.2f} mW with the spare cells, {total - spare_power:.2f} mW without the "
      f"{'unused ones' if args.netlist else 'spare cells'}' own {spare_power:.3f} mW")

# the clock pins of the spare flip-flops load the core tree, whose buffers carry that switching power in their rows
if spare_flops:
    picofarads = clock_pin_capacitance(args.liberty, sorted(spare_flops))
    load = sum(picofarads[cell] * number for cell, number in spare_flops.items())
    clock_mw = load * 1e-12 * args.volts ** 2 * args.clock_mhz * 1e6 * 1e3
    print(f"estimate: the clock pins of the {sum(spare_flops.values())} {'unused ' if args.netlist else ''}spare "
          f"flip-flops, {load * 1e3:.1f} fF in all, "
          f"add about {clock_mw:.3f} mW of switching power at {args.volts} V and {args.clock_mhz} MHz to the clock "
          f"tree's rows, the leaf wires and the buffers' internal power not counted")
else:
    print("estimate: no spare flip-flops, so no clock pin load on the tree")

if args.registers:
    print(f"\nregister groups of {args.registers}, mW and flops")
    for name, value in sorted(groups.items(), key=lambda item: -item[1])[:args.top]:
        print(f"{value:8.3f} {group_count[name]:6d}  {name}")
