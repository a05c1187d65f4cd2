#!/usr/bin/env python3
import json
import os
import re
import shutil
import string
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"eqcheck: FAIL, {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode


def quoted(names):
    return ", ".join(f"'{name}'" for name in names)


def drop_outputs(source, target, top, names):
    text = source.read_text()
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in names:
        if name not in ports:
            fail(f"{source} has no port {name}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # the nets stay, as wires, for the cells that drive them
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(name)}\s*;",
                              rf"\1wire\2 {name};", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {name} in {source}")
    target.write_text(text)


def output_pins(libraries, cells):
    outputs = {}
    for library in libraries:
        text = library.read_text()
        for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text):
            if match.group(1) not in cells:
                continue
            end = text.find("\n    cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            outputs[match.group(1)] = set(re.findall(
                r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*"?output', body))
    missing = sorted(set(cells) - set(outputs))
    if missing:
        fail(f"no Liberty cell {', '.join(missing)}")
    return outputs


# spare cells, which the synthesized netlist lacks
# A spare is used once its outputs drive a cell that is no spare, a used spare or a port, and stays in the copy. The
# others are left out, once it is clear that what they drive reaches no cell and no port that stays.
def drop_unused_spares(path, libraries):
    text = path.read_text()
    statement = re.compile(r"^\s*(\S+)\s+(\\?spare_\S+)\s*\((.*?)\);\s*$\n?", re.M | re.S)
    spares = list(statement.finditer(text))
    if not spares:
        return [], []
    outputs = output_pins(libraries, {match.group(1) for match in spares})
    driven = {}
    read = {}
    for match in spares:
        pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)) if net.strip()]
        driven[match.group(2)] = {net for pin, net in pins if pin in outputs[match.group(1)]}
        read[match.group(2)] = {net for pin, net in pins if pin not in outputs[match.group(1)]}

    def undeclared(body, nets):
        return re.sub(r"^\s*wire\s+(\S+)\s*;\s*$\n?", lambda match: "" if match.group(1) in nets else match.group(0),
                      body, flags=re.M)

    def named(net, body):
        return net in body and re.search(rf"(?<![\w\\]){re.escape(net)}(?![\w\[])", body) is not None

    # used spares, then the spares that drive them, until none is added
    others = undeclared(statement.sub("", text), set().union(*driven.values()))
    used = {name for name, nets in driven.items() if any(named(net, others) for net in nets)}
    added = set(used)
    while added:
        wanted = set().union(*(read[name] for name in added))
        added = {name for name, nets in driven.items() if name not in used and nets & wanted}
        used |= added

    dropped = [name for name in driven if name not in used]
    left = {net for name in dropped for net in driven[name]}
    kept = undeclared(statement.sub(lambda match: match.group(0) if match.group(2) in used else "", text), left)
    for net in left:
        if named(net, kept):
            fail(f"the net {net} of an unused spare reaches a cell or port that stays")
    path.write_text(kept)
    return dropped, sorted(used)


# A spare flip-flop that a change uses keeps its place and name in the layout, while synthesis of the changed RTL
# names the register after its RTL net, which the change gives to the spare's output. eqcheck pairs registers by
# name and takes no guess, so the copy gives each used spare flip-flop the name of the synthesized register that
# drives the same net.
def name_spare_registers(path, golden):
    text = path.read_text()
    reference = golden.read_text()
    pairs = []
    for match in re.finditer(r"^\s*(\S+__s?df\S+)\s+(\\?spare_\S+)\s*\((.*?)\);", text, re.M | re.S):
        output = re.search(r"\.Q\(([^()]*)\)", match.group(3))
        if not output:
            fail(f"the spare flip-flop {match.group(2)} has no Q connection")
        net = output.group(1).strip()
        register = re.search(rf"^\s*\S+\s+(\S+)\s*\((?:(?!\);).)*?\.Q\({re.escape(net)}\s*\)", reference, re.M | re.S)
        if not register:
            fail(f"no synthesized register drives {net}, the net of the spare flip-flop {match.group(2)}")
        pairs.append((match.group(2), register.group(1)))
    for spare, register in pairs:
        text = re.sub(rf"(?<=\s){re.escape(spare)}(?=\s*\()", lambda _: register + " ", text, count=1)
    path.write_text(text)
    return pairs


def check(name, golden, fields):
    job = string.Template((tools / f"eqcheck_{name}.yaml").read_text()).substitute(fields)
    (work / f"{name}.yaml").write_text(job)
    start = time.monotonic()
    status = run(["eqcheck", "--config", f"eqcheck/{name}.yaml"], work / f"{name}.out", cwd=build)
    seconds = time.monotonic() - start
    output = (work / f"{name}.out").read_text().splitlines()
    verdict = [line[line.index("Verdict:"):] for line in output if "Verdict:" in line]
    for line in [line for line in output if "diagnosis:" in line][:4] + verdict:
        print(re.sub(r"^(\[[^]]*\] )+", "", line))
    print(f"eqcheck: {name}, routed netlist against {golden}, exit {status} after {seconds:.0f} s")

    # exit 1 is a difference, 2 no answer within the budget, 3 to 5 a refused job: none of these passes
    if status != 0 or not verdict or not verdict[-1].startswith("Verdict: EQUIVALENT"):
        fail(f"see {work / name}.out and {work / name}.json")


tools = Path(__file__).resolve().parent
build = Path(os.environ["EQUIVALENCE_BUILD"]).resolve()
design = json.loads(Path(os.environ["EQUIVALENCE_DESIGN"]).read_text())
synthesized = Path(os.environ["EQUIVALENCE_SYNTHESIZED"]).resolve()
layout = Path(os.environ["EQUIVALENCE_LAYOUT"]).resolve()
libraries = [Path(library).resolve() for library in os.environ["EQUIVALENCE_LIBS"].split()]
removed = os.environ.get("EQUIVALENCE_REMOVED_PORTS", "").split()

top = design["top"]
files = [str(Path(name).resolve()) for name in design["files"]]
clocks = [clock["port"] for clock in design["clocks"]]
if design.get("inc"):
    fail("gatesyn ref takes no include folders, and the design lists some")

# eqcheck runs in the build folder and reads its inputs one folder below, where the stages of synthesis lie too
work = build / "eqcheck"
stages = build / "stages"
if not (stages / "hints.lec").is_file():
    fail(f"no stages of synthesis in {stages}")
for netlist in (synthesized, layout):
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)

# reference
reference = ["gatesyn", "ref", "--top", top]
for library in libraries:
    reference += ["--lib", str(library)]
for port in removed:
    reference += ["--remove-port", port]
reference += ["-o", str(work / "ref.v"), "--findings", str(work / "ref.findings")] + files
if run(reference, work / "ref.log") != 0:
    fail(f"no reference, see {work / 'ref.log'}")

# netlist copies without the removed outputs
drop_outputs(synthesized, work / "synth.v", top, removed)
drop_outputs(layout, work / "layout.v", top, removed)
dropped, used = drop_unused_spares(work / "layout.v", libraries)
print(f"eqcheck: {len(dropped)} unused spare cells left out of the routed netlist's copy, {len(used)} used ones kept"
      + (f": {' '.join(used)}" if used else ""))
for spare, register in name_spare_registers(work / "layout.v", work / "synth.v"):
    print(f"eqcheck: the spare flip-flop {spare} is named {register} in the copy, after the net that both drive")

fields = {
    "top": top,
    "libraries": quoted(libraries),
    "clocks": quoted(clocks),
    "threads": os.environ["EQUIVALENCE_THREADS"],
    "budget": os.environ["EQUIVALENCE_BUDGET"],
}

# layout first, register by register: it is fast, and names the cell of a difference
check("layout", "the synthesized one", fields)
check("rtl", "the RTL", fields)
print("eqcheck: PASS")
