#!/usr/bin/env python3
"""Hold the hand-off LEF to the outline, the notch and the pins of the final DEF."""

import argparse
import re
import sys
from pathlib import Path

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
EPSILON = 1e-6


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def layer_range(text):
    first, last = text.split("-")
    return {"M%d" % index for index in range(int(first[1:]), int(last[1:]) + 1)}


def clip(points, inside, cross):
    """One step of Sutherland-Hodgman clipping against a half plane."""
    result = []
    for index, current in enumerate(points):
        previous = points[index - 1]
        if inside(current):
            if not inside(previous):
                result.append(cross(previous, current))
            result.append(current)
        elif inside(previous):
            result.append(cross(previous, current))
    return result


def notch_area(points, box):
    """Area of a simple polygon that lies inside an axis-aligned box."""
    x0, y0, x1, y1 = box

    def at_x(x):
        return lambda a, b: (x, a[1] + (b[1] - a[1]) * (x - a[0]) / (b[0] - a[0]))

    def at_y(y):
        return lambda a, b: (a[0] + (b[0] - a[0]) * (y - a[1]) / (b[1] - a[1]), y)

    for inside, cross in ((lambda p: p[0] >= x0, at_x(x0)), (lambda p: p[0] <= x1, at_x(x1)),
                          (lambda p: p[1] >= y0, at_y(y0)), (lambda p: p[1] <= y1, at_y(y1))):
        points = clip(points, inside, cross)
        if not points:
            return 0.0
    return abs(sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))) / 2


def rectangle(values):
    x0, y0, x1, y1 = values
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


def read_lef(path, errors):
    """SIZE, pins with their use and shapes, and obstruction shapes of the one macro."""
    size = None
    pins = {}
    obstructions = []
    section = pin = layer = None
    macros = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macros += 1
            section = "macro"
        elif section is None:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            section, pin, layer = "pin", words[1], None
            pins[pin] = {"use": None, "shapes": []}
        elif keyword == "OBS":
            section, layer = "obs", None
        elif keyword == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = [float(value) for value in words[1:] if value != "MASK"]
            if keyword == "RECT":
                points = rectangle(values[-4:])
            else:
                points = list(zip(values[0::2], values[1::2]))
            if layer is None:
                errors.append("%s:%d: shape before any LAYER" % (path, number))
            elif section == "pin":
                pins[pin]["shapes"].append((layer, points))
            elif section == "obs":
                obstructions.append((layer, points, keyword))
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = "macro"
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = "macro"
    if macros != 1:
        errors.append("%s: %d macros, expected one" % (path, macros))
    return size, pins, obstructions


def read_def_pins(path):
    """Layers of every signal pin in the DEF's PINS section."""
    pins = {}
    in_pins = False
    entry = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PINS":
            in_pins = True
            continue
        if not in_pins:
            continue
        if words[:2] == ["END", "PINS"]:
            break
        entry.extend(words)
        if words[-1] != ";":
            continue
        name = entry[1].replace("\\", "")
        if "SPECIAL" not in entry and not ({"POWER", "GROUND"} & set(entry)):
            pins[name] = {entry[index + 1] for index, word in enumerate(entry) if word == "LAYER"}
        entry = []
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--outline", required=True, help="outline settings of the level (flow/outline.tcl or its own)")
    args = parser.parse_args()

    outline = read_outline(args.outline)
    width, height = float(outline["die_width"]), float(outline["die_height"])
    notch_x, notch_y = float(outline["notch_x"]), float(outline["notch_y"])
    notch = (notch_x, notch_y, width, height)
    signal_layers = layer_range(outline["signal_layers"])

    errors = []
    size, pins, obstructions = read_lef(args.lef, errors)

    # Size and outline
    if size is None or abs(size[0] - width) > EPSILON or abs(size[1] - height) > EPSILON:
        errors.append("SIZE is %s, expected the die rectangle %g x %g" % (size, width, height))
    wanted = {(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)}
    overlap = [points for layer, points, keyword in obstructions if layer == "OVERLAP" and keyword == "POLYGON"]
    if len(overlap) != 1:
        errors.append("%d OVERLAP polygons, expected one L-shaped outline" % len(overlap))
    elif len(overlap[0]) != 6 or set(overlap[0]) != wanted:
        errors.append("OVERLAP polygon %s is not the L of the outline" % overlap[0])

    # Nothing but the outline over the notch
    blocked = 0
    for layer, points, keyword in obstructions:
        if layer == "OVERLAP":
            continue
        area = notch_area(points, notch)
        if area > EPSILON:
            blocked += 1
            errors.append("obstruction on %s covers %.3f um2 of the notch" % (layer, area))
    for name, pin in sorted(pins.items()):
        for layer, points in pin["shapes"]:
            if notch_area(points, notch) > EPSILON:
                errors.append("pin %s has a shape on %s inside the notch" % (name, layer))

    # Supply pins
    for name, use in SUPPLY_PINS.items():
        pin = pins.get(name)
        if pin is None:
            errors.append("supply pin %s is missing" % name)
            continue
        if pin["use"] != use:
            errors.append("pin %s has USE %s, expected %s" % (name, pin["use"], use))
        layers = {layer for layer, points in pin["shapes"]}
        if not pin["shapes"] or layers != {SUPPLY_LAYER}:
            errors.append("supply pin %s is on %s, expected %s only" % (name, sorted(layers), SUPPLY_LAYER))

    # Signal pins against the final DEF
    def_pins = read_def_pins(args.def_file)
    lef_signals = {name: pin for name, pin in pins.items() if name not in SUPPLY_PINS}
    for name in sorted(set(def_pins) - set(lef_signals)):
        errors.append("pin %s of the DEF is missing from the LEF" % name)
    for name in sorted(set(lef_signals) - set(def_pins)):
        errors.append("pin %s of the LEF is not in the DEF" % name)
    for name in sorted(set(def_pins) & set(lef_signals)):
        layers = {layer for layer, points in lef_signals[name]["shapes"]}
        if layers != def_pins[name]:
            errors.append("pin %s is on %s in the LEF and on %s in the DEF"
                          % (name, sorted(layers), sorted(def_pins[name])))
        if not layers <= signal_layers:
            errors.append("pin %s is on %s, outside the signal layers %s"
                          % (name, sorted(layers), outline["signal_layers"]))

    layers = sorted({layer for layer, points, keyword in obstructions if layer != "OVERLAP"})
    print("%s: SIZE %s, %d signal pins, %d obstruction shapes on %s, %d over the notch"
          % (args.lef, size, len(lef_signals), len(obstructions) - len(overlap), " ".join(layers), blocked))
    for error in errors:
        print("FAIL " + error)
    if errors:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
