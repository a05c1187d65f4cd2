#!/usr/bin/env python3
"""Proves the RTL of this revision equal to the RTL of an earlier release, clock gates taken as enables.

usage: revision_eq.py --release COMMIT --work DIR [--unit MODULE] [--netlist SYNTH.v --stages DIR]

The earlier RTL comes from git. For the whole block the candidate is the synthesized netlist of this revision,
whose own proof against this revision's RTL is make equivalence; for one unit it is synthesized here.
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


def fail(message):
    print(f"revision_eq: FAIL, {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode


parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--unit")
parser.add_argument("--netlist")
parser.add_argument("--stages")
parser.add_argument("--libs", nargs="*", default=[])
parser.add_argument("--threads", default="4")
parser.add_argument("--budget", default="1800")
args = parser.parse_args()

top = args.unit or design["top"]
work = Path(args.work).resolve()
shutil.rmtree(work, ignore_errors=True)
(work / "old").mkdir(parents=True)
(work / "run").mkdir()

# earlier RTL, by the file list of that release
listing = subprocess.run(["git", "-C", str(root), "show", f"{args.release}:design.json"], capture_output=True, text=True)
if listing.returncode != 0:
    fail(f"no design.json at {args.release} in this checkout's history")
old_files = []
for name in json.loads(listing.stdout)["files"]:
    text = subprocess.run(["git", "-C", str(root), "show", f"{args.release}:{name}"], capture_output=True, text=True)
    if text.returncode != 0:
        fail(f"no {name} at {args.release}")
    target = work / "old" / Path(name).name
    target.write_text(text.stdout)
    old_files.append(str(target))

# a unit of the earlier release gains the scan_en input that this revision takes to its gates, and reads it nowhere
if args.unit:
    target = work / "old" / f"{top}.sv"
    if not target.is_file():
        fail(f"no {top}.sv at {args.release}")
    text = target.read_text()
    if not re.search(r"\binput\s+logic\s+scan_en\b", text):
        header = re.search(r"\n(\s*)input(\s+)logic(\s+)rst_n,", text)
        if not header:
            fail(f"no rst_n input in the header of {target}")
        text = (text[:header.end()] + f"\n{header.group(1)}input{header.group(2)}logic{header.group(3)}scan_en,"
                + text[header.end():])
        target.write_text(text)

reference = ["gatesyn", "ref", "--top", top, "--lib", str(slow_lib)]
for library in args.libs:
    reference += ["--lib", library]
reference += ["-o", str(work / "run/ref.v"), "--findings", str(work / "run/ref.findings")] + old_files
if run(reference, work / "ref.log") != 0:
    fail(f"no reference, see {work / 'ref.log'}")

# candidate
if args.unit:
    files = [str(root / name) for name in design["files"]]
    synthesis = ["gatesyn", "--top", top, "--lib", str(slow_lib)]
    for library in args.libs:
        synthesis += ["--lib", library]
    synthesis += ["--lef", str(tech_lef), "--threads", args.threads, "--same-polarity", "--stages",
                  str(work / "run/stages"), "-o", str(work / "run/net.v")] + files
    if run(synthesis, work / "synth.log") != 0:
        fail(f"no netlist of {top}, see {work / 'synth.log'}")
else:
    if not args.netlist or not args.stages:
        fail("the whole block needs --netlist and --stages of its synthesis")
    shutil.copy(args.netlist, work / "run/net.v")
    shutil.copytree(args.stages, work / "run/stages")

clocks = [clock["port"] for clock in design["clocks"]] if not args.unit else ["clk"]
constants = "{scan_en: 0, test_mode: 0}" if not args.unit else "{scan_en: 0}"
libraries = ", ".join(f"'{library}'" for library in [str(slow_lib)] + args.libs)
job = f"""input_paths:
  - ['run/ref.v', 'run/ref.v.boxes']
  - ['run/net.v', 'run/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libraries}]
hints: ['run/stages']
mode: replace
golden_x: free
coarse_cells: true
clock: [{", ".join(f"'{clock}'" for clock in clocks)}]
constants: {constants}
clock_gates: as_enables
control_rule: off
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: 'run/revision.json'
log_file: 'run/revision.log'
"""
(work / "revision.yaml").write_text(job)
start = time.monotonic()
status = run(["eqcheck", "--config", "revision.yaml"], work / "revision.out", cwd=work)
seconds = time.monotonic() - start
output = (work / "revision.out").read_text().splitlines()
verdict = [line[line.index("Verdict:"):] for line in output if "Verdict:" in line]
for line in [line for line in output if "diagnosis:" in line][:4] + verdict:
    print(re.sub(r"^(\[[^]]*\] )+", "", line))
print(f"revision_eq: {top} of this revision against {args.release}, exit {status} after {seconds:.0f} s")

# exit 1 is a difference, 2 no answer within the budget, 3 to 5 a refused job: none of these passes
if status != 0 or not verdict or not verdict[-1].startswith("Verdict: EQUIVALENT"):
    fail(f"see {work / 'revision.out'}")
print("revision_eq: PASS")
