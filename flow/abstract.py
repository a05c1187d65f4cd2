import argparse
import sys

UNITS = 1000


def microns(text):
    return round(float(text) * UNITS)


def pitches(tech_lef):
    found = {}
    layer = None
    for line in open(tech_lef):
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer and layer not in found:
            found[layer] = microns(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return found


def core_box(def_file):
    scale = None
    boxes = []
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y = int(words[3]), int(words[4])
                boxes.append((x, y, x + int(words[7]) * int(words[11])))
            elif line.startswith("COMPONENTS"):
                break
    if not scale or not boxes:
        sys.exit(f"abstract: no rows in {def_file}")
    # rows of one site each in height, which the DEF gives only as their spacing
    heights = sorted({row[1] for row in boxes})
    height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    box = (min(row[0] for row in boxes), heights[0], max(row[2] for row in boxes), heights[-1] + height)
    return tuple(value * UNITS // scale for value in box)


# rectangles of the die that no cut covers, merged into bands
def free_rectangles(die, cuts):
    xs = sorted({die[0], die[2]} | {cut[0] for cut in cuts} | {cut[2] for cut in cuts})
    ys = sorted({die[1], die[3]} | {cut[1] for cut in cuts} | {cut[3] for cut in cuts})
    bands = []
    for bottom, top in zip(ys, ys[1:]):
        middle_y = (bottom + top) / 2
        row = [cut for cut in cuts if cut[1] < middle_y < cut[3]]
        runs = []
        for left, right in zip(xs, xs[1:]):
            middle_x = (left + right) / 2
            if any(cut[0] < middle_x < cut[2] for cut in row):
                continue
            if runs and runs[-1][1] == left:
                runs[-1] = (runs[-1][0], right)
            else:
                runs.append((left, right))
        if bands and bands[-1][2] == runs and bands[-1][1] == bottom:
            bands[-1] = (bands[-1][0], top, runs)
        else:
            bands.append((bottom, top, runs))
    return [(left, bottom, right, top) for bottom, top, runs in bands for left, right in runs]


def text(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    die = None
    shapes = {}
    section = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            die = (0, 0, microns(words[1]), microns(words[3]))
        elif words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["LAYER"] and section == "pin":
            layer = words[1]
        elif words[:1] == ["RECT"] and section == "pin":
            shapes.setdefault(layer, []).append(tuple(microns(word) for word in words[1:5]))
    if die is None or not shapes:
        sys.exit(f"abstract: {args.lef} has no size or no pins")

    # around every pin shape the obstruction of its layer is cut back by one routing pitch, and a pin that reaches the
    # core boundary is open from there to the die edge, where the router of the next level comes in
    layer_pitch = pitches(args.tech)
    core = core_box(args.def_file)
    cuts = {}
    for layer, rects in shapes.items():
        if layer not in layer_pitch:
            sys.exit(f"abstract: no pitch for {layer} in {args.tech}")
        pitch = layer_pitch[layer]
        for x1, y1, x2, y2 in rects:
            grown = [(x1 - pitch, y1 - pitch, x2 + pitch, y2 + pitch)]
            if x1 <= core[0]:
                grown.append((die[0], y1 - pitch, x1, y2 + pitch))
            if x2 >= core[2]:
                grown.append((x2, y1 - pitch, die[2], y2 + pitch))
            if y1 <= core[1]:
                grown.append((x1 - pitch, die[1], x2 + pitch, y1))
            if y2 >= core[3]:
                grown.append((x1 - pitch, y2, x2 + pitch, die[3]))
            for cut in grown:
                cut = (max(cut[0], die[0]), max(cut[1], die[1]), min(cut[2], die[2]), min(cut[3], die[3]))
                if cut[0] < cut[2] and cut[1] < cut[3]:
                    cuts.setdefault(layer, []).append(cut)

    # obstructions of the layers with pins, written anew
    output = []
    section = None
    skipping = False
    opened = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif section == "obs" and words == ["END"]:
            section = None
        if section == "obs" and words[:1] == ["LAYER"]:
            layer = words[1]
            skipping = layer in cuts
            output.append(line)
            if skipping:
                opened.add(layer)
                for rect in free_rectangles(die, cuts[layer]):
                    output.append("     RECT  " + " ".join(text(v) for v in rect) + " ;")
            continue
        if section == "obs" and skipping and words[:1] == ["RECT"]:
            continue
        output.append(line)
    missing = sorted(set(cuts) - opened)
    if missing:
        sys.exit(f"abstract: {args.lef} has no obstruction on {' '.join(missing)}, the layers of its pins")
    open(args.output, "w").write("\n".join(output))
    for layer in sorted(cuts):
        print(f"abstract: {layer} open around {len(shapes[layer])} pin shapes")


if __name__ == "__main__":
    main()
