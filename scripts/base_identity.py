#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time

import klayout.db as db

# the split follows the mask order: every layer made before met1, with the cells' marker and boundary layers, is base,
# and GDS layers 68 to 72 (met1 to met5 with via to via4, their pins and labels) are routed layers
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
ROUTED_LAYERS = {
    (68, 20): "met1",
    (68, 16): "met1",
    (68, 5): "met1",
    (68, 44): "via",
    (69, 20): "met2",
    (69, 16): "met2",
    (69, 5): "met2",
    (69, 44): "via2",
    (70, 20): "met3",
    (70, 16): "met3",
    (70, 5): "met3",
    (70, 44): "via3",
    (71, 20): "met4",
    (71, 16): "met4",
    (71, 5): "met4",
    (71, 44): "via4",
    (72, 20): "met5",
    (72, 16): "met5",
    (72, 5): "met5",
}
# li1 and mcon in the cells are base. In the top cell and its via cells only the router's pin vias draw them, so there
# both go in the mcon line, each via's li1 pad with its contact.
LOCAL_INTERCONNECT = {(67, 20), (67, 16), (67, 5), (67, 44), (67, 48)}
ROUTED_NAMES = ("mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")
NAMES = ("placement", "base_layers") + ROUTED_NAMES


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


def instance_place(instance):
    if instance.is_complex():
        place = str(instance.cplx_trans)
    else:
        place = str(instance.trans)
    if instance.is_regular_array():
        place += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return place


def instance_record(instance, cell_hash):
    return f"{cell_hash} {instance_place(instance)}"


def layer_hashes(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, one expected")
    top = tops[0]

    # layers sorted by number, unknown layers refused
    base = []
    routed = []
    unknown = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in BASE_LAYERS:
            base.append((info.layer, info.datatype, index))
        if key in ROUTED_LAYERS:
            routed.append((info.layer, info.datatype, index, ROUTED_LAYERS[key]))
        elif key in LOCAL_INTERCONNECT:
            routed.append((info.layer, info.datatype, index, "mcon"))
        elif key not in BASE_LAYERS:
            holders = [cell.name for cell in layout.each_cell() if not cell.shapes(index).is_empty()]
            if holders:
                unknown.append(f"{info.layer}/{info.datatype} in {holders[0]}")
    if unknown:
        fail(f"{path}: layers neither base nor routed: {', '.join(unknown)}")
    base.sort()
    routed.sort()

    base_hash, devices, counted_cells, counted_instances = base_layer_hash(path, layout, top, base)
    routed_hashes, routed_counts = routed_layer_hashes(path, layout, top, routed, devices)
    return base_hash, routed_hashes, (counted_cells, counted_instances, len(base)), routed_counts


def base_layer_hash(path, layout, top, base):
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
    return digest.hexdigest(), devices, counted_cells, counted_instances


def routed_layer_hashes(path, layout, top, routed, devices):
    top_index = top.cell_index()

    # the top cell's own wiring and the cells below it that hold no device, which are the router's vias
    own_cells = {instance.cell_index for instance in top.each_inst() if instance.cell_index not in devices}
    for cell_index in list(own_cells):
        own_cells.update(layout.cell(cell_index).called_cells())
    own_cells.add(top_index)

    # cells bottom up, a hash for each line that a cell or its children draw
    hashes = {}
    top_shapes = 0
    top_instances = 0
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in own_cells:
            continue
        cell = layout.cell(cell_index)
        is_top = cell_index == top_index
        shapes = {name: [] for name in ROUTED_NAMES}
        for layer, datatype, index, name in routed:
            for shape in cell.shapes(index).each():
                record = shape_record(shape)
                if record is None:
                    fail(f"{path}: unknown shape {shape} in {cell.name} on {layer}/{datatype}")
                shapes[name].append(f"{layer}/{datatype} {record}")
        children = {name: [] for name in ROUTED_NAMES}
        for instance in cell.each_inst():
            child = hashes.get(instance.cell_index)
            if child is None:
                continue
            if is_top:
                top_instances += 1
            place = instance_place(instance)
            for name, child_hash in child.items():
                children[name].append(f"{child_hash} {place}")
        if is_top:
            top_shapes = sum(len(records) for records in shapes.values())
        lines = {}
        for name in ROUTED_NAMES:
            if not shapes[name] and not children[name]:
                continue
            digest = hashlib.sha256(f"shapes {len(shapes[name])}\n".encode())
            for record in sorted(shapes[name]):
                digest.update(record.encode() + b"\n")
            digest.update(f"instances {len(children[name])}\n".encode())
            for record in sorted(children[name]):
                digest.update(record.encode() + b"\n")
            lines[name] = digest.hexdigest()
        if lines:
            hashes[cell_index] = lines

    empty = [name for name in ROUTED_NAMES if name not in hashes.get(top_index, {})]
    if empty:
        fail(f"{path}: no routed shape on {', '.join(empty)}")
    result = {}
    for name in ROUTED_NAMES:
        digest = hashlib.sha256(f"dbu {layout.dbu:.6f}\nline {name}\n{hashes[top_index][name]}\n".encode())
        result[name] = digest.hexdigest()
    via_cells = len(hashes) - 1
    return result, (top_shapes, via_cells, top_instances)


def read_expected(path):
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not re.fullmatch(r"[0-9a-f]{64}", words[1]) or words[0] in expected:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            expected[words[0]] = words[1]
    return expected


def compare(hashes, expected, expected_path):
    results = {}
    for name in NAMES:
        if name not in expected:
            results[name] = ("missing", f"{name} line missing from {expected_path}")
        elif hashes[name] != expected[name]:
            message = f"{name} hash differs from {expected_path}: {hashes[name]}, expected {expected[name]}"
            results[name] = ("changed", message)
        else:
            results[name] = ("unchanged", None)
    for name in expected:
        if name not in hashes:
            results[name] = ("unknown", f"{name} line of {expected_path} is not one that this script writes")
    return results


def mask_table(results, hashes, expected, allowed):
    rows = [("line", "status", "may change", "release", "this layout")]
    for name, (status, _) in results.items():
        rows.append((name, status, "yes" if name in allowed else "no", expected.get(name, "-")[:16],
                     hashes.get(name, "-")[:16]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    changed = [name for name in ROUTED_NAMES if results[name][0] == "changed"]
    lines.append(f"\nchanged masks: {' '.join(changed) if changed else 'none'}\n")
    return "".join(lines)


parser = argparse.ArgumentParser(
    description="Hashes of a layout's placement, of its GDS base layers and of each routed layer of its top cell.")
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--gds", required=True, help="merged GDS")
parser.add_argument("--output", help="file to write the hashes to")
parser.add_argument("--expect", help="file of hashes that all must match")
parser.add_argument("--mask-table", help="with --expect, file to write the table of changed and unchanged layers to; "
                                         "only the layers of --may-change may differ")
parser.add_argument("--may-change", nargs="+", default=[], metavar="LAYER",
                    help=f"routed layers that a metal-only change may touch, of {' '.join(ROUTED_NAMES)}")
args = parser.parse_args()
if args.mask_table and not args.expect:
    parser.error("--mask-table needs --expect")
if args.may_change and not args.mask_table:
    parser.error("--may-change needs --mask-table")
strange = [name for name in args.may_change if name not in ROUTED_NAMES]
if strange:
    parser.error(f"--may-change takes routed layers only, not {' '.join(strange)}")

for path in (args.def_file, args.gds, args.expect):
    if path and not os.path.isfile(path):
        fail(f"{path} is missing")
expected = read_expected(args.expect) if args.expect else None

start = time.monotonic()
placement, components = placement_hash(args.def_file)
def_seconds = time.monotonic() - start
start = time.monotonic()
base_layers, routed_hashes, base_counts, routed_counts = layer_hashes(args.gds)
gds_seconds = time.monotonic() - start

hashes = {"placement": placement, "base_layers": base_layers}
hashes.update(routed_hashes)
lines = "".join(f"{name} {hashes[name]}\n" for name in NAMES)
print(lines, end="")
print(f"base_identity: {components} components in {args.def_file}, {def_seconds:.1f} s")
print(f"base_identity: {base_counts[2]} base layers, {base_counts[0]} cells and {base_counts[1]} top-level instances "
      f"with base shapes in {args.gds}")
print(f"base_identity: {len(ROUTED_NAMES)} routed layers, {routed_counts[0]} shapes of the top cell, "
      f"{routed_counts[1]} via cells and {routed_counts[2]} top-level via instances in {args.gds}, {gds_seconds:.1f} s")
if args.output:
    with open(args.output, "w") as handle:
        handle.write(lines)

if expected is None:
    sys.exit(0)
results = compare(hashes, expected, args.expect)
if args.mask_table:
    table = mask_table(results, hashes, expected, args.may_change)
    with open(args.mask_table, "w") as handle:
        handle.write(table)
    print(table, end="")
    refused = [name for name, (status, _) in results.items()
               if status != "unchanged" and (status != "changed" or name not in args.may_change)]
    for name in refused:
        print(f"base_identity: FAIL {results[name][1]}")
    if refused:
        sys.exit(1)
    changed = [name for name in ROUTED_NAMES if results[name][0] == "changed"]
    print(f"base_identity: PASS placement, base layers and {len(ROUTED_NAMES) - len(changed)} routed layers match "
          f"{args.expect}, changed masks {' '.join(changed) if changed else 'none'}, table in {args.mask_table}")
    sys.exit(0)
differing = [name for name, (status, _) in results.items() if status != "unchanged"]
for name in differing:
    print(f"base_identity: FAIL {results[name][1]}")
if differing:
    sys.exit(1)
print(f"base_identity: PASS all {len(NAMES)} hashes match {args.expect}")
