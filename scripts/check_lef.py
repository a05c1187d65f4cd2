import argparse
import re
import sys
import tomllib

UNITS = 1000
failures = []


def fail(message):
    failures.append(message)
    print(f"lef_check: FAIL {message}")


def passed(message):
    print(f"lef_check: PASS {message}")


def microns(text):
    return round(float(text) * UNITS)


def show(value):
    return f"{value / UNITS:.3f}"


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (microns(words[1]), microns(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"use": None, "direction": None, "shapes": []})
        elif words[0] == "END" and pin is not None and len(words) == 2:
            pin = None
        elif words[0] == "OBS":
            in_obstructions = True
        elif words == ["END"] and in_obstructions:
            in_obstructions = False
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(microns(word) for word in words[1:5])
            if in_obstructions:
                obstructions.setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                fail(f"{path}: a RECT outside any pin or obstruction")
    return size, pins, obstructions


# die, core (the rows' extent) and pins of the routed DEF, in nanometres
def read_def(path):
    scale = None
    die = None
    rows = []
    pins = {}
    text = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), int(words[3]) + int(words[7]) * int(words[11])))
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                text.append(line)
    if not scale or not die or not rows or not text:
        sys.exit(f"lef_check: {path} lacks units, die area, rows or pins")
    factor = UNITS / scale
    heights = sorted({row[1] for row in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + height)

    for entry in " ".join(text).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pin = pins.setdefault(name, {"direction": None, "use": None, "shapes": []})
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                numbers = [int(number) for number in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", number)][:4]
                pending.append((words[index + 1], numbers))
            elif word in ("FIXED", "PLACED"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orientation != "N":
                    fail(f"the DEF places pin {name} in orientation {orientation}, which this check does not read")
                for layer, (x1, y1, x2, y2) in pending:
                    pin["shapes"].append((layer, (x + x1, y + y1, x + x2, y + y2)))
                pending = []
            index += 1
    scaled = {}
    for name, pin in pins.items():
        pin["shapes"] = [(layer, tuple(round(value * factor) for value in rect)) for layer, rect in pin["shapes"]]
        scaled[name] = pin
    box = lambda rect: tuple(round(value * factor) for value in rect)
    return box(die), box(core), scaled


def read_pin_order(path):
    order = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        bus = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", line)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            order += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
        else:
            order.append(line)
    return order


def read_pitches(tech_lef):
    found = {}
    layer = None
    routing = set()
    for line in open(tech_lef):
        words = line.split("#")[0].replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and layer:
            routing.add(layer)
        elif words[:1] == ["PITCH"] and layer and layer not in found:
            found[layer] = microns(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return {layer: found[layer] for layer in routing if layer in found}


# strips from a shape that reaches the core boundary to the die edge beyond it
def reaches(rect, core, die, grow):
    x1, y1, x2, y2 = rect
    strips = []
    if x1 <= core[0]:
        strips.append((die[0], y1 - grow, x1, y2 + grow))
    if x2 >= core[2]:
        strips.append((x2, y1 - grow, die[2], y2 + grow))
    if y1 <= core[1]:
        strips.append((x1 - grow, die[1], x2 + grow, y1))
    if y2 >= core[3]:
        strips.append((x1 - grow, y2, x2 + grow, die[3]))
    return [strip for strip in strips if strip[0] < strip[2] and strip[1] < strip[3]]


# area of the die that no obstruction covers and no allowed rectangle holds, with one example
def open_outside(die, obstructions, allowed):
    rects = obstructions + allowed
    xs = sorted({die[0], die[2]} | {value for rect in rects for value in (rect[0], rect[2]) if die[0] < value < die[2]})
    ys = sorted({die[1], die[3]} | {value for rect in rects for value in (rect[1], rect[3]) if die[1] < value < die[3]})
    area = 0
    example = None
    for bottom, top in zip(ys, ys[1:]):
        middle_y = (bottom + top) / 2
        band_obstructions = [rect for rect in obstructions if rect[1] < middle_y < rect[3]]
        band_allowed = [rect for rect in allowed if rect[1] < middle_y < rect[3]]
        for left, right in zip(xs, xs[1:]):
            middle_x = (left + right) / 2
            if any(rect[0] < middle_x < rect[2] for rect in band_obstructions):
                continue
            if any(rect[0] < middle_x < rect[2] for rect in band_allowed):
                continue
            area += (right - left) * (top - bottom)
            example = example or (left, bottom, right, top)
    return area, example


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--power", required=True)
    args = parser.parse_args()

    size, lef_pins, obstructions = read_lef(args.lef)
    die, core, def_pins = read_def(args.def_file)
    order = read_pin_order(args.pins)
    pitch = read_pitches(args.tech)
    sources = tomllib.load(open(args.power, "rb")).get("power", {}).get("sources", {})
    if size is None or not lef_pins or not sources or not pitch:
        sys.exit("lef_check: the LEF has no size or pins, the sign-off configuration no [power] sources, "
                 "or the technology LEF no routing layers")

    # outline
    if (0, 0) + size != die:
        fail(f"LEF size {show(size[0])} by {show(size[1])} against DEF die {show(die[2])} by {show(die[3])}")
    else:
        passed(f"size {show(size[0])} by {show(size[1])} um as the DEF's die")

    # every pin as the layout has it
    if set(lef_pins) != set(def_pins):
        fail(f"pins only in the LEF: {sorted(set(lef_pins) - set(def_pins))}, only in the DEF: "
             f"{sorted(set(def_pins) - set(lef_pins))}")
    differing = [name for name in sorted(set(lef_pins) & set(def_pins))
                 if sorted(lef_pins[name]["shapes"]) != sorted(def_pins[name]["shapes"])
                 or lef_pins[name]["direction"] != def_pins[name]["direction"]
                 or lef_pins[name]["use"] != def_pins[name]["use"]]
    if differing:
        fail(f"{len(differing)} pins differ from the DEF in shape, direction or use, such as {differing[:5]}")
    else:
        passed(f"{len(lef_pins)} pins with the DEF's shapes, directions and uses")

    # signal pins on the south edge, in order
    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    if set(signals) != set(order) or len(order) != len(set(order)):
        fail(f"signal pins not in {args.pins}: {sorted(set(signals) - set(order))}, listed but not in the LEF: "
             f"{sorted(set(order) - set(signals))}")
    off_edge = [name for name, pin in signals.items()
                if not pin["shapes"] or min(rect[1] for _, rect in pin["shapes"]) != die[1]
                or any(rect[0] < die[0] or rect[2] > die[2] or rect[3] > die[3] for _, rect in pin["shapes"])]
    if off_edge:
        fail(f"{len(off_edge)} signal pins not on the south edge, such as {sorted(off_edge)[:5]}")
    else:
        passed(f"{len(signals)} signal pins on the south edge")
    centre = {name: min((rect[0] + rect[2]) / 2 for _, rect in pin["shapes"])
              for name, pin in signals.items() if pin["shapes"]}
    placed = sorted(centre, key=lambda name: centre[name])
    listed = [name for name in order if name in centre]
    if placed != listed:
        first = next(position for position, (found, wanted) in enumerate(zip(placed, listed)) if found != wanted)
        fail(f"pin order differs from {args.pins} at position {first + 1}: {placed[first]} stands where "
             f"{listed[first]} is listed")
    elif len(set(centre.values())) != len(centre):
        fail("two signal pins share one position")
    else:
        passed(f"signal pins west to east in the order of {args.pins}")

    # supply pins where the chip grid joins the block, at both ends of each strap on the core's west and east edges
    for net, points in sorted(sources.items()):
        pin = lef_pins.get(net)
        expected_use = "GROUND" if net in ("VGND", "VSS") else "POWER"
        if pin is None or pin["use"] != expected_use:
            fail(f"{net} is not a {expected_use} pin of the LEF")
            continue
        layers = {layer for layer, _, _ in points}
        shapes = pin["shapes"]
        elsewhere = [(layer, rect) for layer, rect in shapes if layer not in layers]
        if elsewhere:
            fail(f"{net} has {len(elsewhere)} shapes off {sorted(layers)}, such as {elsewhere[0][0]}")
        unmet = [(layer, x, y) for layer, x, y in points
                 if not any(shape_layer == layer and rect[0] <= microns(x) <= rect[2]
                            and rect[1] <= microns(y) <= rect[3] for shape_layer, rect in shapes)]
        if unmet:
            fail(f"{net}: {len(unmet)} of {len(points)} join points on no pin shape, such as {unmet[0]}")
        loose = []
        for layer, rect in shapes:
            if layer not in layers:
                continue
            inside = [(microns(x), microns(y)) for point_layer, x, y in points
                      if point_layer == layer and rect[0] <= microns(x) <= rect[2] and rect[1] <= microns(y) <= rect[3]]
            ends = ((rect[0], rect[2]), 0) if rect[2] - rect[0] >= rect[3] - rect[1] else ((rect[1], rect[3]), 1)
            (low, high), axis = ends
            reach = 2 * UNITS
            at_low = any(point[axis] - low <= reach for point in inside)
            at_high = any(high - point[axis] <= reach for point in inside)
            at_core = (low == core[axis], high == core[axis + 2])
            if not (at_low and at_high and all(at_core)):
                loose.append(f"{layer} {' '.join(show(value) for value in rect)}"
                             f"{'' if at_low else ', no join point at its low end'}"
                             f"{'' if at_high else ', no join point at its high end'}"
                             f"{'' if all(at_core) else ', not from core edge to core edge'}")
        for text in loose:
            fail(f"{net} shape {text}")
        if not unmet and not loose and not elsewhere:
            passed(f"{net}: {len(shapes)} straps on {' '.join(sorted(layers))}, each joined at both ends, "
                   f"{len(points)} join points")
    others = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND") and name not in sources]
    if others:
        fail(f"supply pins without join points: {sorted(others)}")

    # obstructions but for the pins and their access
    for layer in sorted(pitch):
        if layer not in obstructions:
            fail(f"no obstruction on {layer}")
            continue
        grow = pitch[layer]
        rects = obstructions[layer]
        pin_shapes = [rect for pin in lef_pins.values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        covered = [rect for rect in pin_shapes if any(overlap(rect, obstruction) for obstruction in rects)]
        blocked = [strip for rect in pin_shapes for strip in reaches(rect, core, die, 0)
                   if any(overlap(strip, obstruction) for obstruction in rects)]
        allowed = [(rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow) for rect in pin_shapes]
        allowed += [strip for rect in pin_shapes for strip in reaches(rect, core, die, grow)]
        area, example = open_outside(die, rects, allowed)
        if covered:
            fail(f"{layer}: {len(covered)} pin shapes under an obstruction, such as "
                 f"{' '.join(show(value) for value in covered[0])}")
        if blocked:
            fail(f"{layer}: {len(blocked)} pins obstructed between them and the die edge")
        if area:
            fail(f"{layer}: {area / UNITS ** 2:.2f} um2 open away from any pin, such as "
                 f"{' '.join(show(value) for value in example)}")
        if not covered and not blocked and not area:
            passed(f"{layer}: obstructed but for {len(pin_shapes)} pin shapes and their access")

    if failures:
        print(f"lef_check: {len(failures)} mismatches in {args.lef}")
        sys.exit(1)
    print(f"lef_check: {args.lef} matches the layout")


if __name__ == "__main__":
    main()
