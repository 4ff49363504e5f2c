#!/usr/bin/env python3
"""Hold a block's new hand-off LEF to its released one: the same outline, pins and obstructions."""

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
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pins[match.group(1)] = sorted(" ".join(line.split()) for line in match.group(2).splitlines() if line.strip())
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    shapes = []
    if obstruction:
        shapes = [" ".join(line.split()) for line in obstruction.group(1).splitlines() if line.strip()]
    if not pins:
        raise ValueError("%s has no pins" % path)
    return {"header": header, "pins": pins, "obstructions": shapes}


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
    if old["header"] != new["header"]:
        print("FAIL outline or class differs: %s against %s" % (new["header"], old["header"]))
        faults += 1
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            print("FAIL pin %s is missing" % name)
            faults += 1
        elif name not in old["pins"]:
            print("FAIL pin %s is new" % name)
            faults += 1
        elif old["pins"][name] != new["pins"][name]:
            print("FAIL pin %s differs in direction, use or shape" % name)
            faults += 1
    old_order = signal_pins(old["pins"])
    new_order = signal_pins(new["pins"])
    if arguments.pin_order and set(old_order) == set(new_order) and old_order != new_order:
        print("FAIL pin order differs: %s" % order_moves(old_order, new_order))
        faults += 1

    if arguments.implants_may_differ:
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
