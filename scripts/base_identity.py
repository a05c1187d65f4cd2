#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys
import time

import klayout.db as db

# the split follows the mask order: every layer made before met1, with the cells' marker and boundary layers, is base,
# and GDS layers 68 to 72 (met1 to met5 with via to via4, their pins and labels) are metal
BASE_LAYERS = {
    (64, 20): "nwell.drawing",
    (64, 16): "nwell.pin",
    (64, 5): "nwell.label",
    (64, 44): "pwell.drawing",
    (122, 16): "pwell.pin",
    (64, 59): "pwell.label",
    (64, 18): "dnwell.drawing",
    (65, 20): "diff.drawing",
    (65, 16): "diff.pin",
    (65, 6): "diff.label",
    (65, 44): "tap.drawing",
    (65, 48): "tap.pin",
    (65, 5): "tap.label",
    (93, 44): "nsdm.drawing",
    (94, 20): "psdm.drawing",
    (78, 44): "hvtp.drawing",
    (125, 44): "lvtn.drawing",
    (18, 20): "hvtr.drawing",
    (75, 20): "hvi.drawing",
    (11, 44): "ldntm.drawing",
    (66, 20): "poly.drawing",
    (66, 16): "poly.pin",
    (66, 5): "poly.label",
    (66, 15): "poly.short",
    (66, 83): "poly.model",
    (95, 20): "npc.drawing",
    (66, 44): "licon1.drawing",
    (67, 20): "li1.drawing",
    (67, 16): "li1.pin",
    (67, 5): "li1.label",
    (67, 44): "mcon.drawing",
    (67, 48): "mcon.pin",
    (22, 21): "cfom.maskAdd",
    (22, 22): "cfom.maskDrop",
    (33, 42): "cp1m.maskDrop",
    (33, 43): "cp1m.maskAdd",
    (81, 2): "areaid.core",
    (81, 4): "areaid.standardc",
    (81, 23): "areaid.diode",
    (83, 44): "text.drawing",
    (235, 0): "boundary",
    (235, 4): "prBoundary.boundary",
    (236, 0): "boundary",
}
METAL_LAYER_NUMBERS = range(68, 73)
# li1 and mcon are the cells' own wiring and pin contacts, but at the top level the router's pin vias put them there too,
# so there they count as metal
LOCAL_INTERCONNECT = {(67, 20), (67, 16), (67, 5), (67, 44), (67, 48)}
NAMES = ("placement", "base_layers")


def fail(message):
    sys.exit(f"base_identity: FAIL {message}")


def placement_hash(path):
    units = None
    declared = None
    records = []
    statement = []
    first_line = None
    in_components = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not in_components:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = words[3]
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        fail(f"{path}:{number}: unparsed line: {line.strip()}")
                    declared = int(words[1])
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    fail(f"{path}:{first_line}: component without its closing semicolon")
                break
            if not words:
                continue
            if not statement:
                first_line = number
            statement.extend(words)
            if statement[-1] != ";":
                continue
            records.append(component_record(path, first_line, statement))
            statement = []
        else:
            fail(f"{path}: no COMPONENTS section ending in END COMPONENTS")
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if len(records) != declared:
        fail(f"{path}: {len(records)} components, {declared} declared")

    names = [record.split(" ", 1)[0] for record in records]
    if len(set(names)) != len(names):
        fail(f"{path}: a component name appears twice")
    digest = hashlib.sha256(f"units {units}\n".encode())
    for record in sorted(records):
        digest.update(record.encode() + b"\n")
    return digest.hexdigest(), len(records)


def component_record(path, number, words):
    if len(words) < 4 or words[0] != "-":
        fail(f"{path}:{number}: unparsed component: {' '.join(words)}")
    name, master = words[1], words[2]
    location = None
    index = 3
    while words[index] != ";":
        if words[index] != "+" or index + 1 >= len(words):
            fail(f"{path}:{number}: unparsed component: {' '.join(words)}")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            shape = words[index + 2:index + 7]
            if len(shape) != 5 or shape[0] != "(" or shape[3] != ")" or not all(
                    value.lstrip("-").isdigit() for value in shape[1:3]):
                fail(f"{path}:{number}: unparsed location: {' '.join(words)}")
            location = f"{int(shape[1])} {int(shape[2])} {shape[4]}"
            index += 7
        elif keyword == "UNPLACED":
            location = "unplaced"
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
            index += 3
        else:
            fail(f"{path}:{number}: unknown component keyword {keyword}")
        if index >= len(words):
            fail(f"{path}:{number}: unparsed component: {' '.join(words)}")
    if location is None:
        fail(f"{path}:{number}: component {name} has no location")
    return f"{name} {master} {location}"


def shape_record(shape):
    if shape.is_text():
        return f"text {shape.text_string!r} {shape.text_trans}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"polygon {shape.polygon}"
    return None


def instance_record(instance, cell_hash):
    if instance.is_complex():
        record = f"{cell_hash} {instance.cplx_trans}"
    else:
        record = f"{cell_hash} {instance.trans}"
    if instance.is_regular_array():
        record += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return record


def base_layer_hash(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, one expected")
    top = tops[0]

    # layers sorted by number, unknown layers refused
    base = []
    unknown = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in BASE_LAYERS:
            base.append((info.layer, info.datatype, index))
        elif info.layer not in METAL_LAYER_NUMBERS:
            holders = [cell.name for cell in layout.each_cell() if not cell.shapes(index).is_empty()]
            if holders:
                unknown.append(f"{info.layer}/{info.datatype} in {holders[0]}")
    if unknown:
        fail(f"{path}: layers neither base nor metal: {', '.join(unknown)}")
    base.sort()

    # cells bottom up, each with its own shapes and its counted children, and whether it holds a device layer
    hashes = {}
    devices = set()
    counted_instances = 0
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        is_top = cell_index == top.cell_index()
        digest = hashlib.sha256()
        own = 0
        for layer, datatype, index in base:
            if is_top and (layer, datatype) in LOCAL_INTERCONNECT:
                continue
            if (layer, datatype) not in LOCAL_INTERCONNECT and not cell.shapes(index).is_empty():
                devices.add(cell_index)
            records = []
            for shape in cell.shapes(index).each():
                record = shape_record(shape)
                if record is None:
                    fail(f"{path}: unknown shape {shape} in {cell.name} on {layer}/{datatype}")
                records.append(record)
            if records:
                own += len(records)
                digest.update(f"layer {layer}/{datatype} {len(records)}\n".encode())
                for record in sorted(records):
                    digest.update(record.encode() + b"\n")
        children = []
        for instance in cell.each_inst():
            child = hashes.get(instance.cell_index)
            if instance.cell_index in devices:
                devices.add(cell_index)
            if child is not None and (instance.cell_index in devices or not is_top):
                children.append(instance_record(instance, child))
        if is_top:
            counted_instances = len(children)
        if own == 0 and not children:
            continue
        digest.update(f"instances {len(children)}\n".encode())
        for record in sorted(children):
            digest.update(record.encode() + b"\n")
        hashes[cell_index] = digest.hexdigest()

    if top.cell_index() not in hashes:
        fail(f"{path}: no shape on a base layer")
    digest = hashlib.sha256(f"dbu {layout.dbu:.6f}\n{hashes[top.cell_index()]}\n".encode())
    counted_cells = sum(1 for cell_index in hashes if cell_index != top.cell_index())
    return digest.hexdigest(), counted_cells, counted_instances, len(base)


def read_expected(path):
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in NAMES or len(words[1]) != 64 or words[0] in expected:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            expected[words[0]] = words[1]
    missing = [name for name in NAMES if name not in expected]
    if missing:
        fail(f"{path}: no {' or '.join(missing)} hash")
    return expected


parser = argparse.ArgumentParser(description="Hashes of a layout's placement and of its GDS base layers.")
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--gds", required=True, help="merged GDS")
parser.add_argument("--output", help="file to write the two hashes to")
parser.add_argument("--expect", help="file of hashes that both must match")
args = parser.parse_args()

for path in (args.def_file, args.gds, args.expect):
    if path and not os.path.isfile(path):
        fail(f"{path} is missing")
expected = read_expected(args.expect) if args.expect else None

start = time.monotonic()
placement, components = placement_hash(args.def_file)
def_seconds = time.monotonic() - start
start = time.monotonic()
base_layers, cells, instances, layers = base_layer_hash(args.gds)
gds_seconds = time.monotonic() - start

hashes = {"placement": placement, "base_layers": base_layers}
lines = "".join(f"{name} {hashes[name]}\n" for name in NAMES)
print(lines, end="")
print(f"base_identity: {components} components in {args.def_file}, {def_seconds:.1f} s")
print(f"base_identity: {layers} base layers, {cells} cells and {instances} top-level instances with base shapes "
      f"in {args.gds}, {gds_seconds:.1f} s")
if args.output:
    with open(args.output, "w") as handle:
        handle.write(lines)

if expected:
    differing = [name for name in NAMES if hashes[name] != expected[name]]
    if differing:
        for name in differing:
            print(f"base_identity: FAIL {name} hash differs from {args.expect}: {hashes[name]}, expected {expected[name]}")
        sys.exit(1)
    print(f"base_identity: PASS both hashes match {args.expect}")
