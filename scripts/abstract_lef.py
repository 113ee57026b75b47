#!/usr/bin/env python3
"""Abstract of the L-shaped block"""

import argparse
import re
import sys

OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE_LAYERS = ["TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}


def log(message):
    print(f"[abstract] {message}", flush=True)


def fail(message):
    print(f"[abstract] FAIL: {message}", flush=True)
    sys.exit(1)


def read_def(path):
    """Die, layer blockages and pin shapes of the DEF, in microns"""
    units = None
    die = None
    blockages = {}
    placement_blockages = []
    pins = {}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("BLOCKAGES", "PINS"):
                section = words[0]
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "BLOCKAGES" and words[0] == "-":
                numbers = [float(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
                box = tuple(numbers[-4:])
                if words[1] == "LAYER":
                    blockages.setdefault(words[2], []).append(box)
                elif words[1] == "PLACEMENT" and "PARTIAL" not in words:
                    placement_blockages.append(box)
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "shapes": [], "place": None}
                    pins[words[1]] = pin
                elif words[0] == "+" and words[1] == "LAYER" and pin is not None:
                    numbers = [float(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
                    pin["shapes"].append((words[2], tuple(numbers)))
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED") and pin is not None:
                    if words[-2] != "N":
                        fail(f"pin {pin['name']} is placed in orientation {words[-2]}, which this script does not turn")
                    numbers = [float(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
                    x, y = numbers[0], numbers[1]
                    pin["shapes"] = [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in pin["shapes"]]
                    pin["place"] = (x, y)
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    return die, blockages, placement_blockages, pins


def find_notches(blockages, placement_blockages):
    """Boxes that are blocked for cells and on every layer, the free top layer too"""
    layers = OBSTRUCTED_LAYERS + FREE_LAYERS
    notches = []
    for box in placement_blockages:
        if all(box in blockages.get(layer, []) for layer in layers):
            notches.append(box)
    return notches


def subtract(box, cut):
    """Parts of box outside cut, as rectangles"""
    x0, y0, x1, y1 = box
    cx0, cy0, cx1, cy1 = max(x0, cut[0]), max(y0, cut[1]), min(x1, cut[2]), min(y1, cut[3])
    if cx0 >= cx1 or cy0 >= cy1:
        return [box]
    parts = [
        (x0, y0, x1, cy0),
        (x0, cy1, x1, y1),
        (x0, cy0, cx0, cy1),
        (cx1, cy0, x1, cy1),
    ]
    return [p for p in parts if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6]


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def read_lef_macro(path):
    """Header, pin blocks and the end of the tool's abstract"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^(.*?)(\s*PIN .*?\n)(\s*OBS\b.*?\n\s*END\s*\n)(END \S+\s*\nEND LIBRARY\s*)$", text, re.S)
    if not match:
        fail(f"{path} has no MACRO with pins and an OBS block")
    head, pins, _, tail = match.groups()
    return head, pins, tail


def lef_pins(pin_text):
    """Each pin's layers and rectangles in the abstract"""
    pins = {}
    for block in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", pin_text, re.S):
        name, body = block.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(w) for w in words[1:5])))
        use = re.search(r"USE (\w+)", body)
        pins[name] = {"shapes": shapes, "use": use.group(1) if use else "SIGNAL"}
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tool_lef", help="the layout tool's abstract")
    parser.add_argument("def_file", help="the final layout")
    parser.add_argument("output", help="abstract to write")
    args = parser.parse_args()

    # Read the layout
    die, blockages, placement_blockages, def_pins = read_def(args.def_file)
    notches = find_notches(blockages, placement_blockages)
    if len(notches) != 1:
        fail(f"found {len(notches)} boxes blocked on every layer, and the block has one notch")
    notch = notches[0]
    log(f"die {die[2]:.2f} x {die[3]:.2f} um, notch {notch[0]:.2f} {notch[1]:.2f} to {notch[2]:.2f} {notch[3]:.2f}")

    # Read the tool's abstract
    head, pin_text, tail = read_lef_macro(args.tool_lef)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", head)
    if not size or abs(float(size.group(1)) - die[2]) > 1e-3 or abs(float(size.group(2)) - die[3]) > 1e-3:
        fail("the abstract's SIZE differs from the die")
    pins = lef_pins(pin_text)
    log(f"{len(pins)} pins in the tool's abstract, {len(def_pins)} in the layout")

    # Check every pin against the layout
    if set(pins) != set(def_pins):
        missing = sorted(set(def_pins) ^ set(pins))
        fail(f"pins differ between the layout and the abstract: {' '.join(missing[:10])}")
    for name, pin in pins.items():
        expected = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in def_pins[name]["shapes"])
        found = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in pin["shapes"])
        if name in SUPPLY_PINS:
            if pin["use"] != SUPPLY_PINS[name]:
                fail(f"supply pin {name} has USE {pin['use']}")
            if {layer for layer, _ in found} != {SUPPLY_LAYER}:
                fail(f"supply pin {name} has shapes off {SUPPLY_LAYER}")
        if found != expected:
            fail(f"pin {name} differs from the layout: {found[:2]} against {expected[:2]}")
        for layer, box in pin["shapes"]:
            if overlaps(box, notch):
                fail(f"pin {name} has a {layer} shape in the notch")
    log("every pin has the layout's layer and shapes, none in the notch")

    # Obstruct the L on every layer up to TopMetal1
    outline = [(0.0, 0.0, die[2], die[3])]
    for cut in notches:
        outline = [part for box in outline for part in subtract(box, cut)]
    lines = ["  OBS"]
    for layer in OBSTRUCTED_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in outline:
            lines.append(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    lines.append("  END")
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in outline)
    log(f"obstruction of {len(outline)} rectangles, {area / 1e6:.3f} mm2, on {' '.join(OBSTRUCTED_LAYERS)}")
    log(f"left free: {' '.join(FREE_LAYERS)} over the whole block, every layer in the notch")

    with open(args.output, "w") as handle:
        handle.write(head + pin_text + "\n".join(lines) + "\n" + tail)
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
