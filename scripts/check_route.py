#!/usr/bin/env python3
import argparse
import fnmatch
import sys

parser = argparse.ArgumentParser(description="Fails the routed design on router DRC markers, wiring faults, "
                                 "unrouted nets, antenna faults, or negative slack that signoff/pending does not list.")
parser.add_argument("--summary", default="build/srch/final_summary.txt", help="summary that the finishing stage writes")
parser.add_argument("--pending", default="signoff/pending", help="list of open items")
parser.add_argument("--design", default="srch", help="design name in the open items' keys")
args = parser.parse_args()

counts = {}
slacks = []
try:
    with open(args.summary) as handle:
        lines = [line.strip() for line in handle if line.strip()]
except OSError as error:
    sys.exit(f"check_route: FAIL, no summary: {error}")
for line in lines:
    fields = line.split()
    if len(fields) == 2 and fields[1].isdigit():
        counts[fields[0]] = int(fields[1])
    elif len(fields) == 6 and fields[0] == "slack" and fields[2] == "setup" and fields[4] == "hold":
        slacks.append((fields[1], float(fields[3]), float(fields[5])))
    else:
        sys.exit(f"check_route: FAIL, unparsed line in {args.summary}: {line}")

keys = []
with open(args.pending) as handle:
    for line in handle:
        if line.strip():
            keys.append(line.split()[0])

failures = []
for name in ("router_drc_violations", "wiring_faults", "unrouted_nets", "antenna_violations"):
    if name not in counts:
        failures.append(f"{name} missing from the summary")
    elif counts[name]:
        failures.append(f"{counts[name]} {name.replace('_', ' ')}")
if not slacks:
    failures.append("no slack in the summary")

# a scene is named MODE_CORNER, and its open item's key follows sign-off's items, such as
# srch:slack:setup/func/ss_100C_1v60
for scene, setup, hold in slacks:
    mode, corner = scene.split("_", 1)
    for kind, value in (("setup", setup), ("hold", hold)):
        if value >= 0:
            continue
        item = f"{args.design}:slack:{kind}/{mode}/{corner}"
        if any(fnmatch.fnmatchcase(item, key) for key in keys):
            print(f"check_route: {kind} slack {value:.3f} ns in {scene}, listed in {args.pending}")
        else:
            failures.append(f"{kind} slack {value:.3f} ns in {scene}, not listed as {item}")

for failure in failures:
    print(f"check_route: FAIL {failure}")
if failures:
    sys.exit(1)
print("check_route: no router DRC marker, wiring fault, unrouted net or antenna fault; "
      + ", ".join(f"{scene} setup {setup:+.3f} hold {hold:+.3f}" for scene, setup, hold in slacks))
