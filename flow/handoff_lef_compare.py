#!/usr/bin/env python3
"""Hold a block's new hand-off LEF to its released one: the same outline, pins and obstructions, or with
--pins-may-move the same pins on an outline of its own."""

import argparse
import difflib
import re
import sys
from pathlib import Path

IMPLANT_LAYERS = ("LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP")


def read(path):
    """Macro size, class and origin, the OVERLAP outline, every pin and every obstruction."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if macro is None:
        raise ValueError("%s has no macro" % path)
    body = macro.group(2)
    header = []
    for line in body.splitlines():
        words = line.split()
        if words and words[0] in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
            header.append(" ".join(words))
    pins = {}
    pin_lines = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        lines = [" ".join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        pins[match.group(1)] = sorted(lines)
        pin_lines[match.group(1)] = lines
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    shapes = []
    if obstruction:
        shapes = [" ".join(line.split()) for line in obstruction.group(1).splitlines() if line.strip()]
    if not pins:
        raise ValueError("%s has no pins" % path)
    return {"header": header, "pins": pins, "pin_lines": pin_lines, "obstructions": shapes}


def pin_view(path, name, lines):
    """A pin's attributes (direction, use and the like) and its port rectangles as layer, box."""
    attributes = []
    rectangles = []
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[0] == "PORT":
            layer = None
        elif words[0] == "END":
            continue
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None:
            values = [word for word in words[1:] if word != "MASK"]
            if len(values) == 5:
                values = values[1:]
            if len(values) != 4:
                raise ValueError("%s: pin %s: cannot read '%s'" % (path, name, line))
            x0, y0, x1, y1 = (float(value) for value in values)
            rectangles.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[0] in ("RECT", "POLYGON", "PATH", "VIA"):
            raise ValueError("%s: pin %s: cannot read '%s'" % (path, name, line))
        else:
            attributes.append(line)
    if not rectangles:
        raise ValueError("%s: pin %s has no port rectangle" % (path, name))
    return sorted(attributes), rectangles


def size_of(box):
    return "%.4g x %.4g" % (box[2] - box[0], box[3] - box[1])


def shape_sizes(rectangles):
    return sorted("%s %s" % (layer, size_of(box)) for layer, box in rectangles)


def lengths(rectangles):
    heights = [box[3] - box[1] for layer, box in rectangles]
    return "%.4g to %.4g" % (min(heights), max(heights))


def is_supply(attributes):
    return any(line in ("USE POWER ;", "USE GROUND ;") for line in attributes)


def compare_moving_pins(old, new, released, renewed):
    """Faults on pins that differ in anything but position, and the count of pins that moved."""
    faults = 0
    moved = []
    for name in sorted(set(old["pin_lines"]) & set(new["pin_lines"])):
        old_attributes, old_rectangles = pin_view(released, name, old["pin_lines"][name])
        new_attributes, new_rectangles = pin_view(renewed, name, new["pin_lines"][name])
        if old_attributes != new_attributes:
            print("FAIL pin %s differs in direction, use or other properties: %s against %s"
                  % (name, " ".join(new_attributes), " ".join(old_attributes)))
            faults += 1
            continue

        # The supply stripes follow the die and the notch, so only their
        # layer and width are held; their count and length are listed.
        if is_supply(new_attributes):
            old_widths = sorted({"%s %.4g" % (layer, box[2] - box[0]) for layer, box in old_rectangles})
            new_widths = sorted({"%s %.4g" % (layer, box[2] - box[0]) for layer, box in new_rectangles})
            if old_widths != new_widths:
                print("FAIL supply pin %s differs in layer or stripe width: %s against %s"
                      % (name, ", ".join(new_widths), ", ".join(old_widths)))
                faults += 1
            else:
                print("supply pin %s: %d stripes (%s wide) against %d, %s um long against %s"
                      % (name, len(new_rectangles), ", ".join(new_widths), len(old_rectangles),
                         lengths(new_rectangles), lengths(old_rectangles)))
            continue

        if shape_sizes(old_rectangles) != shape_sizes(new_rectangles):
            print("FAIL pin %s differs in layer or shape size: %s against %s"
                  % (name, ", ".join(shape_sizes(new_rectangles)), ", ".join(shape_sizes(old_rectangles))))
            faults += 1
        elif sorted(old_rectangles) != sorted(new_rectangles):
            moved.append(name)
    return faults, moved


def differences_of_outline(old, new, released, renewed):
    """Information lines on the SIZE, the OVERLAP outline and the obstructions, which may differ."""
    old_size = [line for line in old["header"] if line.startswith("SIZE ")]
    new_size = [line for line in new["header"] if line.startswith("SIZE ")]
    if old_size != new_size:
        print("SIZE differs: %s against %s" % (" ".join(new_size), " ".join(old_size)))
    old_layers = by_layer(released, old["obstructions"])
    new_layers = by_layer(renewed, new["obstructions"])
    if old_layers.get("OVERLAP") != new_layers.get("OVERLAP"):
        print("OVERLAP outline differs: %s against %s"
              % (" ".join(new_layers.get("OVERLAP", ["none"])), " ".join(old_layers.get("OVERLAP", ["none"]))))
    for layer in [layer for layer in old_layers if layer != "OVERLAP"] + \
            [layer for layer in new_layers if layer not in old_layers and layer != "OVERLAP"]:
        before = old_layers.get(layer, [])
        after = new_layers.get(layer, [])
        if before != after:
            print("obstruction on %s differs: %d shapes against %d" % (layer, len(after), len(before)))


def by_layer(path, lines):
    """Obstruction shapes grouped by layer, in the order the layers come."""
    layers = {}
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[0] == "LAYER":
            layer = words[1]
            layers.setdefault(layer, [])
        elif layer is None:
            raise ValueError("%s: obstruction shape before any LAYER" % path)
        else:
            layers[layer].append(line)
    return layers


def signal_pins(pins):
    """Pin names in file order, the supply pins left out."""
    return [name for name, lines in pins.items() if not any(line in ("USE POWER ;", "USE GROUND ;") for line in lines)]


def order_moves(old, new):
    """The pins out of place, with their positions (from 1) in the released and the new LEF."""
    moved = []
    matcher = difflib.SequenceMatcher(a=old, b=new, autojunk=False)
    for tag, start, end, _, _ in matcher.get_opcodes():
        if tag in ("replace", "delete"):
            moved.extend(old[start:end])
    return ", ".join("%s %d to %d" % (name, old.index(name) + 1, new.index(name) + 1) for name in moved)


def compare_layers(old, new, released, renewed):
    """Faults on the routing, cut and outline layers; implant differences listed apart."""
    faults = 0
    implant_shapes = 0
    old_layers = by_layer(released, old)
    new_layers = by_layer(renewed, new)
    kept_old = [layer for layer in old_layers if layer not in IMPLANT_LAYERS]
    kept_new = [layer for layer in new_layers if layer not in IMPLANT_LAYERS]
    if kept_old != kept_new:
        print("FAIL obstruction layers differ: %s against %s" % (" ".join(kept_new), " ".join(kept_old)))
        faults += 1
    for layer in kept_old:
        if layer in new_layers and old_layers[layer] != new_layers[layer]:
            print("FAIL obstruction on %s differs (%d shapes against %d)"
                  % (layer, len(new_layers[layer]), len(old_layers[layer])))
            faults += 1
    for layer in IMPLANT_LAYERS:
        before = sorted(old_layers.get(layer, []))
        after = sorted(new_layers.get(layer, []))
        for shape in after:
            if shape not in before:
                print("implant %s only in the new LEF: %s" % (layer, shape))
                implant_shapes += 1
        for shape in before:
            if shape not in after:
                print("implant %s only in the released LEF: %s" % (layer, shape))
                implant_shapes += 1
    compared = sum(len(old_layers[layer]) for layer in kept_old)
    return faults, compared, kept_old, implant_shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("new")
    parser.add_argument("--pin-order", action="store_true",
                        help="the signal pins must also come in the same order (the supply pins' place in the"
                        " file follows how the database was read, and carries no meaning)")
    parser.add_argument("--pins-may-move", action="store_true",
                        help="for a block on an outline of its own: the pins must equal the released ones in name,"
                        " direction, use, layer and shape size, and their positions, the SIZE, the OVERLAP outline"
                        " and the obstructions are only listed where they differ")
    parser.add_argument("--implants-may-differ", action="store_true",
                        help="compare obstructions layer by layer and list the Vt implant differences"
                        " instead of failing on them")
    arguments = parser.parse_args()
    try:
        old = read(arguments.released)
        new = read(arguments.new)
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    faults = 0
    if arguments.pins_may_move:
        old_header = [line for line in old["header"] if not line.startswith("SIZE ")]
        new_header = [line for line in new["header"] if not line.startswith("SIZE ")]
    else:
        old_header, new_header = old["header"], new["header"]
    if old_header != new_header:
        print("FAIL outline or class differs: %s against %s" % (new_header, old_header))
        faults += 1
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            print("FAIL pin %s is missing" % name)
            faults += 1
        elif name not in old["pins"]:
            print("FAIL pin %s is new" % name)
            faults += 1
        elif not arguments.pins_may_move and old["pins"][name] != new["pins"][name]:
            print("FAIL pin %s differs in direction, use or shape" % name)
            faults += 1
    moved = []
    if arguments.pins_may_move:
        try:
            pin_faults, moved = compare_moving_pins(old, new, arguments.released, arguments.new)
        except ValueError as error:
            print("FAIL %s" % error)
            return 1
        faults += pin_faults
    old_order = signal_pins(old["pins"])
    new_order = signal_pins(new["pins"])
    if arguments.pin_order and set(old_order) == set(new_order) and old_order != new_order:
        print("FAIL pin order differs: %s" % order_moves(old_order, new_order))
        faults += 1

    if arguments.pins_may_move:
        try:
            differences_of_outline(old, new, arguments.released, arguments.new)
        except ValueError as error:
            print("FAIL %s" % error)
            return 1
    elif arguments.implants_may_differ:
        try:
            layer_faults, compared, layers, implant_shapes = compare_layers(
                old["obstructions"], new["obstructions"], arguments.released, arguments.new)
        except ValueError as error:
            print("FAIL %s" % error)
            return 1
        faults += layer_faults
    elif old["obstructions"] != new["obstructions"]:
        print("FAIL the obstructions differ (%d lines against %d)" % (len(new["obstructions"]), len(old["obstructions"])))
        faults += 1
    if faults:
        print("handoff-lef-same: FAIL, %d differences from the released LEF" % faults)
        return 1
    if arguments.pins_may_move:
        print("handoff-lef-same: pass, %d pins equal the released LEF in name, direction, use, layer and shape size%s,"
              " %d of %d signal pins moved" % (len(new["pins"]), " (signal pins in order)" if arguments.pin_order else "",
                                               len(moved), len(new_order)))
        return 0
    if arguments.implants_may_differ:
        print("handoff-lef-same: pass, outline, %d pins%s and %d obstruction shapes on %s equal the released LEF,"
              " %d implant shapes differ"
              % (len(new["pins"]), " (signal pins in order)" if arguments.pin_order else "", compared, " ".join(layers),
                 implant_shapes))
        return 0
    print("handoff-lef-same: pass, outline, %d pins and %d obstruction lines equal the released LEF"
          % (len(new["pins"]), len(new["obstructions"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
