#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import string
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent
tools = root / "tools"
design = json.loads((root / "design.json").read_text())
kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
libraries = [kit / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"]
libraries += [kit / f"sky130_sram_macros/lib/{macro}_TT_1p8V_25C.lib" for macro in design["macros"]]
tech_lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
functional = {"scan_en": 0, "test_mode": 0}


class Failure(Exception):
    pass


def fail(message):
    print(f"revision_eq: FAIL, {message}")
    sys.exit(1)


def release_text(name):
    result = subprocess.run(["git", "-C", str(root), "show", f"{args.release}:{name}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"no {name} at {args.release} in this checkout's history")
    return result.stdout


def remaining():
    return deadline - time.monotonic()


# None once the budget runs out, with all that the run started stopped
def run(command, log, cwd=None, grace=0):
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            return process.wait(timeout=max(remaining(), 0) + grace)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def quoted(names):
    return ", ".join(f"'{name}'" for name in names)


def listed(names, most=8):
    names = sorted(names)
    more = f" and {len(names) - most} more" if len(names) > most else ""
    return " ".join(names[:most]) + more


parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True)
parser.add_argument("--patch", nargs="*", default=[])
parser.add_argument("--work", required=True)
parser.add_argument("--sources", default=str(root))
parser.add_argument("--unit", nargs="*", default=[])
parser.add_argument("--threads", default="4")
parser.add_argument("--budget", type=float, default=900)
args = parser.parse_args()

start = time.monotonic()
deadline = start + args.budget
work = Path(args.work).resolve()
sources = Path(args.sources).resolve()
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)

# the release's RTL by its own file list, with its patches applied in order
release = work / "release"
release_names = json.loads(release_text("design.json"))["files"]
for name in release_names:
    (release / name).parent.mkdir(parents=True, exist_ok=True)
    (release / name).write_text(release_text(name))
for patch in args.patch:
    result = subprocess.run(["patch", "--forward", "--no-backup-if-mismatch", "--reject-file=-", "-p1", "-d",
                             str(release)], input=release_text(patch), capture_output=True, text=True)
    if result.returncode != 0:
        said = (result.stdout + result.stderr).strip().splitlines() or [f"exit {result.returncode}"]
        fail(f"{patch} of {args.release} does not apply: {said[-1]}")

release_files = {Path(name).stem: release / name for name in release_names}
revision_files = {Path(name).stem: sources / name for name in design["files"]}
for path in revision_files.values():
    if not path.is_file():
        fail(f"no {path}")

# every module whose text differs, and the whole design under the top level
stems = list(revision_files) + [stem for stem in release_files if stem not in revision_files]
differing = [stem for stem in stems if stem not in release_files or stem not in revision_files
             or release_files[stem].read_text() != revision_files[stem].read_text()]
units = args.unit or [stem for stem in differing if stem != design["top"]] + ([design["top"]] if differing else [])
if not units:
    fail(f"no unit differs from {args.release} with its patches, or none was named")
print(f"revision_eq: {args.release} with {' '.join(args.patch) or 'no patch'} against {sources}, "
      f"differing {' '.join(differing) or 'none'}, proved {' '.join(units)}")


def synthesize(unit, side, files, folder):
    (folder / side).mkdir(parents=True)
    command = ["gatesyn", "--top", unit]
    for library in libraries:
        command += ["--lib", str(library)]
    command += ["--lef", str(tech_lef), "--threads", args.threads, "--same-polarity", "--registers", "keep",
                "--removed", str(folder / side / "removed.txt"), "-o", str(folder / side / "net.v")]
    command += [str(path) for path in files]
    status = run(command, folder / side / "synth.log")
    if status is None:
        raise Failure(f"no netlist of the {side}'s {unit} within the budget")
    if status != 0:
        raise Failure(f"no netlist of the {side}'s {unit}, see {folder / side / 'synth.log'}")


# each register bit of the text, with what synthesis made of it
def register_bits(path):
    bits = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise Failure(f"a line of {path} that is not read: {line}")
        bits[fields[0]] = fields[1]
    if not bits:
        raise Failure(f"no register bits in {path}")
    return bits


def input_ports(netlist, unit):
    text = netlist.read_text()
    body = re.search(rf"^module\s+\\?{re.escape(unit)}\s*\(.*?^endmodule", text, re.M | re.S)
    if not body:
        raise Failure(f"no module {unit} in {netlist}")
    return re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?\\?(\S+)\s*;", body.group(0), re.M)


def prove(unit):
    folder = work / unit
    if unit not in release_files or unit not in revision_files:
        raise Failure(f"no {unit} in both revisions")

    # each side synthesized alike, from all its files
    began = time.monotonic()
    synthesize(unit, "release", release_files.values(), folder)
    synthesize(unit, "revision", revision_files.values(), folder)
    synthesis_seconds = time.monotonic() - began

    # register bits of the two texts, by name
    old = register_bits(folder / "release" / "removed.txt")
    new = register_bits(folder / "revision" / "removed.txt")
    faults = []
    if old.keys() != new.keys():
        faults.append(f"register bits only in the release: {listed(old.keys() - new.keys()) or 'none'}, "
                      f"only in the revision: {listed(new.keys() - old.keys()) or 'none'}")
    treated = [name for name in old.keys() & new.keys() if old[name] != new[name]]
    if treated:
        faults.append(f"register bits that synthesis keeps or leaves out on one side only: {listed(treated)}")
    kept = sum(1 for name in new if new[name] == "kept")
    text_line = (f"{len(new)} register bits in the text of each side under the same names, {kept} kept as flip-flops "
                 f"and {len(new) - kept} left out alike" if not faults else "; ".join(faults))

    inputs = input_ports(folder / "revision" / "net.v", unit)
    if unit == design["top"]:
        clocks = [clock["port"] for clock in design["clocks"]]
    else:
        clocks = [name for name in inputs if re.search(r"(^|_)h?clk(_|$)", name)]
    constants = ", ".join(f"{name}: {value}" for name, value in functional.items() if name in inputs)
    if remaining() < 1:
        raise Failure(f"no proof of {unit} within the budget")
    fields = {
        "top": unit,
        "libraries": quoted(libraries),
        "clocks": quoted(clocks),
        "constants": constants,
        "threads": args.threads,
        "budget": int(remaining()),
    }
    job = string.Template((tools / "eqcheck_revision.yaml").read_text()).substitute(fields)
    (folder / "proof.yaml").write_text(job)
    (folder / "proof").mkdir()

    # eqcheck ends itself at its budget, and is stopped a minute later if it has not
    began = time.monotonic()
    status = run(["eqcheck", "--config", "proof.yaml"], folder / "proof.out", cwd=folder, grace=60)
    seconds = time.monotonic() - began
    output = (folder / "proof.out").read_text().splitlines()
    verdict = [line[line.index("Verdict:"):] for line in output if "Verdict:" in line]
    try:
        report = json.loads((folder / "proof" / "report.json").read_text())
    except (OSError, ValueError):
        report = {}
    registers = report.get("registers")
    try:
        paired, unpaired, renamed, turned = (registers[key] for key in ("paired", "unpaired", "renamed", "turned"))
    except (KeyError, TypeError):
        registers = None
    unmatched = [f"{entry.get('design')} {entry.get('register')} ({entry.get('cause')})"
                 for entry in (report.get("diagnosis") or {}).get("unmatched") or []]

    print(f"revision_eq: {unit}, exit {'none, stopped at the budget' if status is None else status} "
          f"after {seconds:.1f} s, synthesis of both sides {synthesis_seconds:.1f} s")
    print(f"    {text_line}")
    if registers is None:
        print("    no register pairing in the report" + (f", unpaired: {listed(unmatched)}" if unmatched else ""))
    else:
        print(f"    {paired} registers paired by name, inverted: {listed(map(str, turned)) or 'none'}, "
              f"paired by behaviour: {listed(map(str, renamed)) or 'none'}, "
              f"unpaired: {unpaired[0]} of the release and {unpaired[1]} of the revision"
              + (f": {listed(unmatched)}" if unmatched else ""))
    for line in [line for line in output if "diagnosis:" in line][:4] + verdict[-1:]:
        print("    " + re.sub(r"^(\[[^]]*\] )+", "", line))

    # exit 1 is a difference, 2 no answer within the budget, 3 to 5 a refused job: none of these passes
    if status != 0 or not verdict or not verdict[-1].startswith("Verdict: EQUIVALENT") \
            or report.get("verdict") != "EQUIVALENT":
        faults.append(f"exit {status}, see {folder / 'proof.out'}")
    if registers is None:
        faults.append(f"no register pairing in {folder / 'proof' / 'report.json'}")
    elif not paired or any(unpaired) or renamed or turned:
        faults.append("registers do not pair one to one by name and polarity")
    if faults:
        raise Failure("; ".join(faults))


failures = []
for unit in units:
    try:
        prove(unit)
    except Failure as failure:
        failures.append((unit, str(failure)))
for unit, reason in failures:
    print(f"revision_eq: FAIL {unit}, {reason}")
seconds = time.monotonic() - start
if failures:
    print(f"revision_eq: FAIL, {len(failures)} of {len(units)} units not proved equal to {args.release} "
          f"with its patches, after {seconds:.0f} s")
    sys.exit(1)
print(f"revision_eq: PASS, {len(units)} units equal to {args.release} with its patches, registers paired by name, "
      f"after {seconds:.0f} s: {' '.join(units)}")
