#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CHIP_NS = 1.0e3 / 3.84
TOLERANCE = 0.001


def fail(message):
    print(f"chip_ratio: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="core period of the constraints times the RTL's cycles a chip, against the chip time")
parser.add_argument("--design", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--clock", default="core_clk")
args = parser.parse_args()

try:
    design = json.loads(Path(args.design).read_text())
except (OSError, ValueError) as error:
    fail(f"{args.design} does not read: {error}")

# cycles a chip, the top level's parameter default
top = design.get("top")
cycles = None
for name in design.get("files") or []:
    path = Path(args.design).parent / name
    text = path.read_text() if path.is_file() else ""
    header = re.search(rf"\bmodule\s+{top}\s*#\s*\((.*?)\)\s*\(", text, re.S)
    if header:
        found = re.search(r"\bparameter\s+(?:int\s+)?CHIP_CYCLES\s*=\s*(\d+)\s*[,)\n]", header.group(1) + "\n")
        if not found:
            fail(f"the top level {top} in {name} has no CHIP_CYCLES parameter")
        cycles = int(found.group(1))
        break
if cycles is None:
    fail(f"no file of {args.design} holds the top level {top}")

# the constrained period
try:
    sdc = Path(args.sdc).read_text()
except OSError as error:
    fail(f"{args.sdc} does not read: {error}")
clocks = [float(match.group(1)) for match in
          re.finditer(rf"^\s*create_clock\s+-name\s+{args.clock}\s+-period\s+([0-9.]+)\s", sdc, re.M)]
if len(clocks) != 1:
    fail(f"{len(clocks)} create_clock lines for {args.clock} in {args.sdc}")
period = clocks[0]

# the design file's period, which the testbench runs at
stated = [clock.get("period_ns") for clock in design.get("clocks") or [] if clock.get("port") == args.clock]
if len(stated) != 1 or not isinstance(stated[0], (int, float)):
    fail(f"{args.design} states no period for {args.clock}")
if abs(stated[0] - period) > 0.0005:
    fail(f"{args.design} states {stated[0]} ns for {args.clock}, the constraints {period} ns")

chip = period * cycles
error = chip / CHIP_NS - 1.0
line = f"{args.clock} {period:.3f} ns x {cycles} cycles a chip = {chip:.3f} ns against {CHIP_NS:.3f} ns, {100 * error:+.3f}%"
if abs(error) > TOLERANCE:
    fail(f"{line}, beyond {100 * TOLERANCE:.1f}%")
print(f"chip_ratio: PASS, {line}")
