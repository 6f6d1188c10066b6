# Router markers at the 128x64 register files' pins

import argparse
import math
import re
import sys

SPACING_RULES = {"Metal Spacing", "Corner Spacing", "Lef58SpacingEndOfLine", "Lef58EolKeepOut"}


def fail(message):
    print(f"check_memory_markers: FAIL: {message}")
    sys.exit(1)


def read_lef(path, layer):
    """Size, signal pin rectangles and supply rectangles of one macro on one layer"""
    size = None
    pins = {}
    supplies = []
    pin = None
    use = None
    current_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, current_layer = words[1], None, None
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER" and pin:
                current_layer = words[1]
            elif words[0] == "RECT" and pin and current_layer == layer:
                box = tuple(float(value) for value in words[1:5])
                if use in ("POWER", "GROUND"):
                    supplies.append(box)
                else:
                    pins.setdefault(pin, []).append(box)
    if size is None or not pins or not supplies:
        fail(f"{path}: no size, signal pins or supply rectangles on {layer}")
    return size, pins, supplies


def distance(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return math.hypot(dx, dy)


def place(box, origin, orientation, size):
    """A macro's rectangle in die coordinates"""
    width, height = size
    x1, y1, x2, y2 = box
    if orientation == "N":
        corners = (x1, y1, x2, y2)
    elif orientation == "FN":
        corners = (width - x2, y1, width - x1, y2)
    elif orientation == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    elif orientation == "FS":
        corners = (x1, height - y2, x2, height - y1)
    else:
        fail(f"orientation {orientation} is not handled")
    return (corners[0] + origin[0], corners[1] + origin[1], corners[2] + origin[0], corners[3] + origin[1])


def read_instances(path, master):
    units = None
    found = []
    pattern = re.compile(r"-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = pattern.search(line)
            if match:
                found.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not found:
        fail(f"{path}: no instance of {master}")
    return [(name, (x / units, y / units), orientation) for name, x, y, orientation in found]


def read_markers(path):
    """Markers of a router report: rule, sources, box and layer"""
    markers = []
    rule = None
    sources = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                rule = text.split(":", 1)[1].strip()
                sources = ""
            elif text.startswith("srcs:"):
                sources = text.split(":", 1)[1].strip()
            elif text.startswith("bbox"):
                match = re.match(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)", text)
                if not match or rule is None:
                    fail(f"{path}:{number}: cannot read '{text}'")
                box = tuple(float(match.group(index)) for index in range(1, 5))
                markers.append((rule, sources, box, match.group(5)))
                rule = None
            else:
                fail(f"{path}:{number}: cannot read '{text}'")
    return markers


def main():
    parser = argparse.ArgumentParser(description="Fail on any router marker that is not a spacing marker at a "
                                     "memory signal pin that lies within the clearance of the memory's own supply stripe.")
    parser.add_argument("--report", required=True, help="router marker report")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="the kit's LEF of the memory")
    parser.add_argument("--master", default="fakeregfile_128x64")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--clearance", type=float, default=0.072, help="um that wide metal needs on the layer")
    args = parser.parse_args()

    size, pins, supplies = read_lef(args.lef, args.layer)
    crowded = {name: boxes for name, boxes in pins.items()
               if min(distance(box, supply) for box in boxes for supply in supplies) < args.clearance - 1e-6}
    print(f"{args.master}: {len(crowded)} of {len(pins)} signal pins on {args.layer} lie within "
          f"{args.clearance} um of the macro's own supply stripes")

    # Crowded pins in die coordinates
    places = []
    for name, origin, orientation in read_instances(args.def_path, args.master):
        for boxes in crowded.values():
            for box in boxes:
                places.append(place(box, origin, orientation, size))
    print(f"{len(places) // max(len(crowded), 1)} instances of {args.master} in {args.def_path}")

    markers = read_markers(args.report)
    allowed = {}
    faults = []
    for rule, sources, box, layer in markers:
        at_pin = layer == args.layer and any(distance(box, pin) <= args.clearance for pin in places)
        supply = re.search(r"net:(VDD|VSS)\b", sources) is not None
        if at_pin and supply and rule in SPACING_RULES:
            allowed[rule] = allowed.get(rule, 0) + 1
        else:
            faults.append(f"{rule} on {layer} at {box} ({sources})")
    for rule in sorted(allowed):
        print(f"{rule} on {args.layer} at crowded {args.master} pins: {allowed[rule]}")
    for fault in faults[:50]:
        print(f"not at a crowded pin: {fault}")
    print(f"markers: {len(markers)} read, {sum(allowed.values())} at crowded pins, {len(faults)} elsewhere")
    if faults:
        fail(f"{len(faults)} markers that the memory's own geometry does not explain")
    print("check_memory_markers: PASS")


if __name__ == "__main__":
    main()
