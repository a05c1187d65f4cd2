#!/usr/bin/env python3
"""Proves the RTL of this revision equal to the RTL of an earlier release, unit by unit, clock gates taken as enables.

usage: revision_eq.py --release COMMIT --work DIR [--unit MODULE ...]

The earlier RTL comes from git. Without --unit, every module whose file differs from the release is proved, except
the top level. Each unit of this revision is synthesized alone and proved against the same unit of the release, which
gains the inputs that this revision added to it (scan_en, gate_open) and reads them nowhere. scan_en is held at 0 and
every other input, resets and gate_open included, is free in every cycle.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
slow_lib = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
tech_lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"


def run(command, log, cwd=None):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode


def git(*words):
    return subprocess.run(["git", "-C", str(root), *words], capture_output=True, text=True)


def inputs(text):
    header = re.search(r"module\s+\w+\s*(#\s*\(.*?\))?\s*\((.*?)\);", text, re.S)
    return {match.group(2): match.group(1) or "" for match in
            re.finditer(r"\binput\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header.group(2) if header else "")}


parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--unit", nargs="*", default=[])
parser.add_argument("--threads", default="4")
parser.add_argument("--budget", default="1800")
args = parser.parse_args()

work = Path(args.work).resolve()
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)

# earlier RTL, by the file list of that release
listing = git("show", f"{args.release}:design.json")
if listing.returncode != 0:
    print(f"revision_eq: FAIL, no design.json at {args.release} in this checkout's history")
    sys.exit(1)
old_names = json.loads(listing.stdout)["files"]
old_text = {}
for name in old_names:
    text = git("show", f"{args.release}:{name}")
    if text.returncode != 0:
        print(f"revision_eq: FAIL, no {name} at {args.release}")
        sys.exit(1)
    old_text[Path(name).stem] = text.stdout

new_names = design["files"]
units = args.unit or [Path(name).stem for name in new_names
                      if Path(name).stem != design["top"]
                      and old_text.get(Path(name).stem) != (root / name).read_text()]
if not units:
    print(f"revision_eq: FAIL, no unit differs from {args.release}, or none was named")
    sys.exit(1)


def prove(unit):
    folder = work / unit
    (folder / "old").mkdir(parents=True)
    (folder / "run").mkdir()
    if unit not in old_text or not (root / "rtl" / f"{unit}.sv").is_file():
        return f"no {unit}.sv in both revisions"

    # the release's unit with this revision's added inputs
    text = old_text[unit]
    added = {name: width for name, width in inputs((root / "rtl" / f"{unit}.sv").read_text()).items()
             if name not in inputs(text)}
    header = re.search(r"\n(\s*)input(\s+)logic(\s+)rst_n,", text)
    if added and not header:
        return f"no rst_n input in the header of the release's {unit}.sv"
    for name, width in added.items():
        text = (text[:header.end()] + f"\n{header.group(1)}input{header.group(2)}logic {width}{header.group(3)}{name},"
                + text[header.end():])
    old_files = []
    for stem, body in old_text.items():
        path = folder / "old" / f"{stem}.sv"
        path.write_text(text if stem == unit else body)
        old_files.append(str(path))

    reference = ["gatesyn", "ref", "--top", unit, "--lib", str(slow_lib), "-o", str(folder / "run/ref.v"),
                 "--findings", str(folder / "run/ref.findings")] + old_files
    if run(reference, folder / "ref.log") != 0:
        return f"no reference, see {folder / 'ref.log'}"
    synthesis = ["gatesyn", "--top", unit, "--lib", str(slow_lib), "--lef", str(tech_lef), "--threads", args.threads,
                 "--same-polarity", "--stages", str(folder / "run/stages"), "-o", str(folder / "run/net.v")]
    synthesis += [str(root / name) for name in new_names]
    if run(synthesis, folder / "synth.log") != 0:
        return f"no netlist, see {folder / 'synth.log'}"

    constants = "{scan_en: 0}" if "scan_en" in inputs((root / "rtl" / f"{unit}.sv").read_text()) else "{}"
    job = f"""input_paths:
  - ['run/ref.v', 'run/ref.v.boxes']
  - ['run/net.v', 'run/ref.v.boxes']
verilog_design1_top: '{unit}'
verilog_design2_top: '{unit}'
liberty_files: ['{slow_lib}']
hints: ['run/stages']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {constants}
clock_gates: as_enables
control_rule: off
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: 'run/revision.json'
log_file: 'run/revision.log'
"""
    (folder / "revision.yaml").write_text(job)
    start = time.monotonic()
    status = run(["eqcheck", "--config", "revision.yaml"], folder / "revision.out", cwd=folder)
    seconds = time.monotonic() - start
    output = (folder / "revision.out").read_text().splitlines()
    verdict = [line[line.index("Verdict:"):] for line in output if "Verdict:" in line]
    print(f"revision_eq: {unit}, added inputs {', '.join(added) or 'none'}, exit {status} after {seconds:.0f} s")
    for line in [line for line in output if "diagnosis:" in line][:4] + verdict[-1:]:
        print("    " + re.sub(r"^(\[[^]]*\] )+", "", line))

    # exit 1 is a difference, 2 no answer within the budget, 3 to 5 a refused job: none of these passes
    if status != 0 or not verdict or not verdict[-1].startswith("Verdict: EQUIVALENT"):
        return f"see {folder / 'revision.out'}"
    return ""


failures = [(unit, reason) for unit in units if (reason := prove(unit))]
for unit, reason in failures:
    print(f"revision_eq: FAIL {unit}, {reason}")
if failures:
    sys.exit(1)
print(f"revision_eq: PASS, {len(units)} units of this revision equal to {args.release}: {' '.join(units)}")
